Layout 14 sign-off run (signoff 14)
===================================

``make signoff SIGNOFF_ARGS=--record`` ran on commit 00e621a in the build folder of the working
copy, from the placement of layout 14 (``layout_14.rst``) to GDS and into the checks of the sign-off
command. The layout picture and the final DEF were those of layout 14 (SHA-256 starting
febac00f52534507).

One check failed::

    FAIL  antenna      0 of 1 items passed, 498 s
            fail nets: 1 nets break an antenna rule: net3279 on Metal2 at
            u_core/u_onset/u_history/g_macro[1].u_sram/u_macro/A_ADDR[3] (ratio 211.03, at most 200.00)

The router's own check, run on the same database, reported no violation on that net: it begins
the net's count at Metal3 and leaves the Metal2 run into the pin out of the cumulative ratio. Asked
to count the lower layers' metal (``set_antenna_area_ratio -add_lower_metal``), it reports the net
at 285.96 at Metal3.

These checks had passed when the run was stopped at 47 minutes, so that the fix could go into the
next record run: lock, design, size, structure, placement, equiv, grid, crossings, electrical,
parasitics, corners, slack (63 of 63), bench, constrained, clocks (30 of 30), sdc, exceptions, lvs,
coverage, power, routing and ir. DRC, gatesim, mutants, goals and record did not finish, so none of
their figures is given here, and ``runs/signoff.csv`` was not renewed.

The fix, the lower layers' metal counted in the routing stage's and the ECO's antenna repair, is
layout 15, and the same check passed on it in a run of the antenna check alone before the next
record run (``signoff_15.rst``).
