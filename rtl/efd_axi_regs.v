module efd_axi_regs (
  input clk,
  input rst_n,
  input axi_clk,
  input axi_rst_n,
  input test_enable,

  input s_axi_awvalid,
  output s_axi_awready,
  input [11:0] s_axi_awaddr,
  input s_axi_wvalid,
  output s_axi_wready,
  input [31:0] s_axi_wdata,
  input [3:0] s_axi_wstrb,
  output s_axi_bvalid,
  input s_axi_bready,
  output reg [1:0] s_axi_bresp,
  input s_axi_arvalid,
  output s_axi_arready,
  input [11:0] s_axi_araddr,
  output s_axi_rvalid,
  input s_axi_rready,
  output reg [31:0] s_axi_rdata,
  output reg [1:0] s_axi_rresp,

  output reg [23:0] pkt_threshold,
  output reg [31:0] byte_threshold,
  output reg [31:0] epoch_length,
  output epoch_restart,
  output reg drop_clear,
  output reg error_clear,
  output reg flow_clear,

  input [31:0] epoch,
  input [127:0] drop_count,
  input [31:0] notice_errors,
  input [31:0] lost_count,
  input [2:0] status
);

  localparam [9:0] ADDR_ID = 10'h000;
  localparam [9:0] ADDR_CONTROL = 10'h001;
  localparam [9:0] ADDR_PKT_THRESHOLD = 10'h002;
  localparam [9:0] ADDR_BYTE_THRESHOLD = 10'h003;
  localparam [9:0] ADDR_EPOCH_LENGTH = 10'h004;
  localparam [9:0] ADDR_EPOCH = 10'h005;
  localparam [9:0] ADDR_DROP_COUNT0 = 10'h008;
  localparam [9:0] ADDR_DROP_COUNT1 = 10'h009;
  localparam [9:0] ADDR_DROP_COUNT2 = 10'h00A;
  localparam [9:0] ADDR_DROP_COUNT3 = 10'h00B;
  localparam [9:0] ADDR_NOTICE_ERRORS = 10'h00C;
  localparam [9:0] ADDR_LOST_COUNT = 10'h00D;
  localparam [9:0] ADDR_STATUS = 10'h00E;

  localparam [31:0] ID_VALUE = 32'hEFD00100;
  localparam [31:0] EPOCH_LENGTH_MIN = 32'd1024;

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  function mapped;
    input [9:0] word;
    begin
      case (word)
        ADDR_ID, ADDR_CONTROL, ADDR_PKT_THRESHOLD, ADDR_BYTE_THRESHOLD, ADDR_EPOCH_LENGTH, ADDR_EPOCH,
        ADDR_DROP_COUNT0, ADDR_DROP_COUNT1, ADDR_DROP_COUNT2, ADDR_DROP_COUNT3,
        ADDR_NOTICE_ERRORS, ADDR_LOST_COUNT, ADDR_STATUS: mapped = 1'b1;
        default: mapped = 1'b0;
      endcase
    end
  endfunction

  function [31:0] merge_bytes;
    input [31:0] old_value;
    input [31:0] new_value;
    input [3:0] strobe;
    integer lane;
    begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        merge_bytes[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
      end
    end
  endfunction

  // write channel
  reg bvalid_q;
  reg awready_q;
  reg wready_q;
  reg aw_held;
  reg w_held;
  reg [9:0] aw_word_held;
  reg [31:0] wdata_held;
  reg [3:0] wstrb_held;

  // The channel's registers take the reset from one flop more, so that its assertion reaches the handshake,
  // the request flag and the capture enables at one axi_clk edge, and a write is captured whole or not at all.
  // The outputs fall as soon as the reset is asserted, not at the next edge.
  reg axi_live;

  always @(posedge axi_clk) begin
    axi_live <= axi_rst_n;
  end

  wire channel_ready = axi_rst_n & axi_live;

  assign s_axi_bvalid = channel_ready & bvalid_q;
  assign s_axi_awready = channel_ready & awready_q;
  assign s_axi_wready = channel_ready & wready_q;

  wire aw_fire = s_axi_awvalid & axi_live & awready_q;
  wire w_fire = s_axi_wvalid & axi_live & wready_q;
  wire write_go = (aw_held | aw_fire) & (w_held | w_fire);
  wire [9:0] write_word_next = aw_held ? aw_word_held : s_axi_awaddr[11:2];
  wire bvalid_next = write_go | (bvalid_q & ~s_axi_bready);
  wire aw_held_next = ~write_go & (aw_held | aw_fire);
  wire w_held_next = ~write_go & (w_held | w_fire);

  // one accepted write, held for the clk side until the next one
  reg write_request;
  reg [9:0] write_word;
  reg [31:0] write_data;
  reg [3:0] write_strobe;

  always @(posedge axi_clk) begin
    if (!axi_live) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      write_request <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q <= ~w_held_next & ~bvalid_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      bvalid_q <= bvalid_next;
      write_request <= write_go;
    end
  end

  always @(posedge axi_clk) begin
    if (aw_fire) begin
      aw_word_held <= s_axi_awaddr[11:2];
    end
    if (w_fire) begin
      wdata_held <= s_axi_wdata;
      wstrb_held <= s_axi_wstrb;
    end
    if (write_go) begin
      write_word <= write_word_next;
      write_data <= w_held ? wdata_held : s_axi_wdata;
      write_strobe <= w_held ? wstrb_held : s_axi_wstrb;
      s_axi_bresp <= mapped(write_word_next) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // write_request stays high for one axi_clk cycle, which is two clk cycles, and accepted
  // writes are at least two axi_clk cycles apart. The clk side acts on its rising edge only,
  // so every write and every W1P bit takes effect exactly once.
  reg write_request_seen;

  always @(posedge clk) begin
    write_request_seen <= write_request;
  end

  wire write_pulse = write_request & ~write_request_seen;
  wire write_control = write_pulse & (write_word == ADDR_CONTROL) & write_strobe[0];
  wire write_pkt_threshold = write_pulse & (write_word == ADDR_PKT_THRESHOLD);
  wire write_byte_threshold = write_pulse & (write_word == ADDR_BYTE_THRESHOLD);
  wire write_epoch_length = write_pulse & (write_word == ADDR_EPOCH_LENGTH);

  wire [23:0] pkt_threshold_merged = {
    write_strobe[2] ? write_data[23:16] : pkt_threshold[23:16],
    write_strobe[1] ? write_data[15:8] : pkt_threshold[15:8],
    write_strobe[0] ? write_data[7:0] : pkt_threshold[7:0]
  };
  wire [31:0] byte_threshold_merged = merge_bytes(byte_threshold, write_data, write_strobe);
  wire [31:0] epoch_length_merged = merge_bytes(epoch_length, write_data, write_strobe);

  assign epoch_restart = write_epoch_length;

  // register file, its configuration clocked only for a write or a reset
  wire config_clk;

  efd_clock_gate u_gate_config (
    .clk(clk),
    .enable(!rst_n || write_pulse),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always @(posedge config_clk) begin
    if (!rst_n) begin
      pkt_threshold <= 24'd1024;
      byte_threshold <= 32'd1048576;
      epoch_length <= 32'd1048576;
    end else begin
      if (write_pkt_threshold) begin
        pkt_threshold <= pkt_threshold_merged;
      end
      if (write_byte_threshold) begin
        byte_threshold <= byte_threshold_merged;
      end
      if (write_epoch_length) begin
        epoch_length <= (epoch_length_merged < EPOCH_LENGTH_MIN) ? EPOCH_LENGTH_MIN : epoch_length_merged;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      drop_clear <= 1'b0;
      error_clear <= 1'b0;
      flow_clear <= 1'b0;
    end else begin
      drop_clear <= write_control & write_data[0];
      error_clear <= write_control & write_data[1];
      flow_clear <= write_control & write_data[2];
    end
  end

  // read channel
  reg rvalid_q;
  reg arready_q;
  reg [31:0] read_value;

  assign s_axi_rvalid = channel_ready & rvalid_q;
  assign s_axi_arready = channel_ready & arready_q;

  wire ar_fire = s_axi_arvalid & axi_live & arready_q;
  wire rvalid_next = ar_fire | (rvalid_q & ~s_axi_rready);
  wire [9:0] read_word = s_axi_araddr[11:2];

  always @(*) begin
    case (read_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_PKT_THRESHOLD: read_value = {8'd0, pkt_threshold};
      ADDR_BYTE_THRESHOLD: read_value = byte_threshold;
      ADDR_EPOCH_LENGTH: read_value = epoch_length;
      ADDR_EPOCH: read_value = epoch;
      ADDR_DROP_COUNT0: read_value = drop_count[31:0];
      ADDR_DROP_COUNT1: read_value = drop_count[63:32];
      ADDR_DROP_COUNT2: read_value = drop_count[95:64];
      ADDR_DROP_COUNT3: read_value = drop_count[127:96];
      ADDR_NOTICE_ERRORS: read_value = notice_errors;
      ADDR_LOST_COUNT: read_value = lost_count;
      ADDR_STATUS: read_value = {29'd0, status};
      default: read_value = 32'd0;
    endcase
  end

  // the value is taken at the accepting edge, before a write accepted at the same edge lands
  always @(posedge axi_clk) begin
    if (!axi_live) begin
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
    end else begin
      arready_q <= ~rvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  always @(posedge axi_clk) begin
    if (ar_fire) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= mapped(read_word) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
