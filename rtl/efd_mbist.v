module efd_mbist #(
  parameter NUM_MACROS = 8
) (
  input                       clk,
  input                       rst_n,
  input                       run,
  output reg                  done,
  output reg [NUM_MACROS-1:0] fail,
  output                      active,
  output                      read_enable,
  output     [6:0]            read_address,
  output                      write_enable,
  output     [6:0]            write_address,
  output     [63:0]           write_data,
  input      [64*NUM_MACROS-1:0] read_data
);

  localparam IDLE = 2'd0;
  localparam MARCH = 2'd1;
  localparam DRAIN = 2'd2;
  localparam FINISHED = 2'd3;

  reg [1:0] state;
  reg [2:0] element;
  reg [6:0] step;
  reg       check_valid;
  reg       check_ones;

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0)
  wire marching = state == MARCH;
  wire descending = element >= 3'd3;
  wire [6:0] address = descending ? ~step : step;
  wire write_ones = element == 3'd1 || element == 3'd3;
  wire expect_ones = element == 3'd2 || element == 3'd4;

  assign active = marching || state == DRAIN;
  assign read_enable = marching && element != 3'd0;
  assign read_address = address;
  assign write_enable = marching && element != 3'd5;
  assign write_address = address;
  assign write_data = {64{write_ones}};

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!run) begin
            state <= IDLE;
          end else if (element == 3'd5 && &step) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!run) begin
            state <= IDLE;
          end else begin
            state <= FINISHED;
            done <= 1'b1;
          end
        end
        default: begin
          if (!run) begin
            state <= IDLE;
            done <= 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == IDLE) begin
      element <= 3'd0;
      step <= 7'd0;
    end else if (marching) begin
      step <= step + 7'd1;
      if (&step) begin
        element <= element + 3'd1;
      end
    end
  end

  // read data arrives one edge after the address, so the compare trails by a cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_enable && run;
    end
  end

  always @(posedge clk) begin
    check_ones <= expect_ones;
  end

  wire [NUM_MACROS-1:0] mismatch;

  genvar macro;
  generate
    for (macro = 0; macro < NUM_MACROS; macro = macro + 1) begin : g_compare
      assign mismatch[macro] = read_data[64*macro +: 64] != {64{check_ones}};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      fail <= {NUM_MACROS{1'b0}};
    end else if (state == IDLE && run) begin
      fail <= {NUM_MACROS{1'b0}};
    end else if (check_valid) begin
      fail <= fail | mismatch;
    end
  end

endmodule
