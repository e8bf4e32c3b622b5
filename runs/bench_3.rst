Host port at shared clock edges (bench 3)
=========================================

``clk_host`` is the core clock divided by three on a register, and the constraints generate it
from the core clock's edges, so at a core edge that is also a ``clk_host`` rising edge (a shared edge) the chip's ``clk_host``
flops take a core register's value from before that edge. The simulator derives ``clk_host`` from
``clk`` through delta cycles and shows them the value from after it. Release 1.5 let three core
values that the host side takes change on shared edges:

- ``done_flag`` toggled where the three-cycle settle count ran out. After a FLOOR or STATE_WORD
  read, whose answer waits a variable time, that can be a shared edge.
- ``packet_published`` loaded on every core edge.
- The BIST hold was released wherever the exit sequence ended. It reaches the host domain's reset
  synchroniser as a path timed from ``clk_core``.

The RTL then took a read's completion, a frame's first entry or the end of the host reset after
BIST one ``clk_host`` cycle ahead of the chip. No byte was wrong, because the data behind each flag
or pointer settle earlier, but every cycle count that the bench measured at the host pins after
such an event was the simulator's.

Check
-----

Assertions in the RTL check the rule at every shared edge: ``done_flag`` and ``packet_published``
never change there, the read result only while a register access is in progress, a packet entry
only while it is not published and unread, and the BIST hold is never released there. At a core
edge ``clk_host`` is sampled high only in the cycle after one of its rising edges, and never in
test mode, so the assertions need no copy of the divider. A checker bound into the design from the
bench did the same, but the sign-off command's design check refuses a bench that reaches inside the
design::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/host_crossing_check.sv:72 bind asmara_core

With the host-port holds removed, every one of the 12 bench runs fails (sign-off bench check,
commit 23ad7f6 with its two holds taken out), the first at these times:

.. list-table::
   :header-rows: 1

   * - Runs
     - First failure
   * - host, errors, resets (seed 8), random starts (seeds 6 and 7)
     - ``done_flag_off_host_edge``, from 13 us (resets) to 604 us (errors)
   * - workload, single, tap, clocks, stall, positions, restart
     - ``published_off_host_edge``, from 671 us (clocks) to 2,261 us (positions)

With the BIST hold's guard removed, ``hold_release_off_host_edge`` fails four times in the tap run
(four-state simulator, commit 82c213a with the guard taken out). With every guard in place all 12
runs pass in the sign-off bench check and in the four-state simulator, where the restart run reads
an unwritten state word as unknown and the host-port assertions therefore compare with ``===``.

Fix
---

The divider's ``host_edge_next`` marks the cycle before a shared edge. The settle count holds at 1
and the done toggle waits while it is high, ``packet_published`` loads only while it is low, and
the BIST controller leaves its DISABLE state only while it is low. Synthesis gave the same netlist
with and without the assertions. The BIST guard adds one gate.

Host pins before and after
--------------------------

Measured with a monitor at the host pins that is not part of the bench, on the RTL of commit
3f7be02 (before) and 23ad7f6 (after). Edge ``k`` takes a read's last byte, and the column gives the
edge that first offers the response's ``0x5B``.

.. list-table::
   :header-rows: 1

   * - Transfer (runs)
     - Before
     - After
   * - Ordinary reads (stall, host, workload, tap, errors; 1,960 reads)
     - ``k + 7``
     - ``k + 7``
   * - FLOOR reads (host, errors, tap; 47 reads)
     - ``k + 7``
     - ``k + 8``
   * - STATE_WORD reads (90 reads)
     - ``k + 8``
     - ``k + 8`` (82), ``k + 9`` (8)
   * - Packet frame to the next, host taking every byte (stall)
     - 39 edges
     - 39 edges

The FLOOR and STATE_WORD reads are those whose completion had fallen on a shared edge, and the
interface specification allows them to take longer than ``k + 7``. The BIST exit now releases the
core reset 11 or 12 cycles after the select drops, against 11 before (interface, "Memory BIST").

Not checked
-----------

In test mode ``clk_host`` is ``clk`` itself, so every core edge is a shared edge and the
assertions are off. The host port's core side there still changes on edges where the host side
takes it, and the RTL takes those values one edge before the chip would. No functional use runs
in test mode. The assertions judge only the phases that the bench's traffic reaches.
