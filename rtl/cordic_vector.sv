// Iterative CORDIC in vectoring mode that returns the angles of two vectors in turn, in 2^-16 cycle.
module cordic_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               start,
  input  logic signed [16:0] first_x,
  input  logic signed [16:0] first_y,
  input  logic signed [16:0] second_x,
  input  logic signed [16:0] second_y,
  output logic               busy,
  output logic               ending,         // at most three more busy cycles
  output logic [15:0]        first_angle,
  output logic [15:0]        second_angle
);

  // Five micro-rotations leave at most 3.6 degrees, which the carrier loop removes within the header.
  localparam int STEPS = 5;

  logic signed [16:0] x;
  logic signed [16:0] y;
  logic [15:0]        angle;
  logic signed [16:0] held_x;
  logic signed [16:0] held_y;
  logic               second;
  logic [2:0]         step;
  logic signed [16:0] x_shifted;
  logic signed [16:0] y_shifted;
  logic [15:0]        arctangent;
  logic signed [16:0] x_next;
  logic signed [16:0] y_next;
  logic [15:0]        angle_next;
  logic               last_step;
  logic               first_done;
  logic               clk_held;
  logic               clk_rotation;
  logic               clk_first;

  always_comb begin
    case (step)
      3'd0: arctangent = 16'd8192;
      3'd1: arctangent = 16'd4836;
      3'd2: arctangent = 16'd2555;
      3'd3: arctangent = 16'd1297;
      default: arctangent = 16'd651;
    endcase
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign last_step = step == 3'(STEPS - 1);
  assign first_done = busy && last_step && !second;
  assign ending = busy && second && step >= 3'(STEPS - 3);
  assign second_angle = angle;

  // MICRO-ROTATION
  always_comb begin
    if (!y[16]) begin
      x_next = x + y_shifted;
      y_next = y - x_shifted;
      angle_next = angle + arctangent;
    end else begin
      x_next = x - y_shifted;
      y_next = y + x_shifted;
      angle_next = angle - arctangent;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      second <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      second <= 1'b0;
      step <= '0;
    end else if (busy) begin
      step <= last_step ? '0 : step + 3'd1;
      if (last_step) begin
        second <= 1'b1;
        busy <= !second;
      end
    end
  end

  // SECOND VECTOR
  clock_gate u_gate_held (
    .clk(clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_x <= second_x;
    held_y <= second_y;
  end

  // ROTATION REGISTERS
  clock_gate u_gate_rotation (
    .clk(clk),
    .enable(start || busy),
    .test_enable(test_enable),
    .gated_clk(clk_rotation)
  );

  // A vector in the left half-plane is first turned by half a cycle, negated in ones' complement to save the carry.
  always_ff @(posedge clk_rotation) begin
    if (start) begin
      x <= first_x[16] ? ~first_x : first_x;
      y <= first_x[16] ? ~first_y : first_y;
      angle <= {first_x[16], 15'd0};
    end else if (first_done) begin
      x <= held_x[16] ? ~held_x : held_x;
      y <= held_x[16] ? ~held_y : held_y;
      angle <= {held_x[16], 15'd0};
    end else begin
      x <= x_next;
      y <= y_next;
      angle <= angle_next;
    end
  end

  // FIRST ANGLE
  clock_gate u_gate_first (
    .clk(clk),
    .enable(first_done && !start),
    .test_enable(test_enable),
    .gated_clk(clk_first)
  );

  always_ff @(posedge clk_first) begin
    first_angle <= angle_next;
  end

endmodule
