// Iterative CORDIC

module cordic_iterative (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               start,
  input  logic               vectoring,
  input  logic signed [18:0] x_in,
  input  logic signed [18:0] y_in,
  input  logic [15:0]        angle,
  input  logic               take,
  output logic               running,
  output logic               done,
  output logic signed [18:0] x,
  output logic signed [18:0] y,
  output logic [15:0]        z
);

  logic       rotating;
  logic [3:0] step;

  // Angle table, 65536 units to a turn
  logic [13:0] step_angle;

  always_comb begin
    case (step)
      4'd0:    step_angle = 14'd8192;
      4'd1:    step_angle = 14'd4836;
      4'd2:    step_angle = 14'd2555;
      4'd3:    step_angle = 14'd1297;
      4'd4:    step_angle = 14'd651;
      4'd5:    step_angle = 14'd326;
      4'd6:    step_angle = 14'd163;
      4'd7:    step_angle = 14'd81;
      4'd8:    step_angle = 14'd41;
      4'd9:    step_angle = 14'd20;
      4'd10:   step_angle = 14'd10;
      4'd11:   step_angle = 14'd5;
      4'd12:   step_angle = 14'd3;
      default: step_angle = 14'd1;
    endcase
  end

  // Choose the quarter turn and the residual angle
  logic [1:0]  quarter;
  logic [15:0] z_start;

  always_comb begin
    if (vectoring) begin
      quarter = {x_in[18], 1'b0};
      z_start = {x_in[18], 15'd0};
    end else begin
      quarter = angle[15:14] + {1'b0, angle[13]};
      z_start = {{2{angle[13]}}, angle[13:0]};
    end
  end

  // Turn the input by whole quarters
  logic signed [18:0] x_negated;
  logic signed [18:0] y_negated;
  logic signed [18:0] x_start;
  logic signed [18:0] y_start;

  assign x_negated = -x_in;
  assign y_negated = -y_in;

  always_comb begin
    case (quarter)
      2'd0: begin
        x_start = x_in;
        y_start = y_in;
      end
      2'd1: begin
        x_start = y_negated;
        y_start = x_in;
      end
      2'd2: begin
        x_start = x_negated;
        y_start = y_negated;
      end
      default: begin
        x_start = y_in;
        y_start = x_negated;
      end
    endcase
  end

  // Step toward the axis or toward zero residual angle
  logic               counterclockwise;
  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;
  logic signed [18:0] x_step;
  logic signed [18:0] y_step;
  logic [15:0]        z_step;

  assign counterclockwise = rotating ? ~z[15] : y[18];
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_comb begin
    if (counterclockwise) begin
      x_step = x - y_shifted;
      y_step = y + x_shifted;
      z_step = z - {2'b00, step_angle};
    end else begin
      x_step = x + y_shifted;
      y_step = y - x_shifted;
      z_step = z + {2'b00, step_angle};
    end
  end

  // Datapath registers
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(start | running),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      x <= x_start;
      y <= y_start;
      z <= z_start;
    end else begin
      x <= x_step;
      y <= y_step;
      z <= z_step;
    end
  end

  // Step count, mode and result flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      rotating <= 1'b0;
      step <= 4'd0;
    end else if (clear) begin
      running <= 1'b0;
      done <= 1'b0;
      rotating <= 1'b0;
      step <= 4'd0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      rotating <= ~vectoring;
      step <= 4'd0;
    end else if (running) begin
      running <= step != 4'd13;
      done <= step == 4'd13;
      step <= step + 4'd1;
    end else if (take) begin
      done <= 1'b0;
    end
  end

endmodule
