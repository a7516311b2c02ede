module efd_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [31:0] ID_VALUE = 32'hEFD00100;
  localparam bit [31:0] IDCODE_VALUE = 32'h0EFD0001;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1010;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam int STATUS_BITS = 53;
  localparam int REPORTED = 20;

  // clk at 833 ps, axi_clk at half its rate with rising edges aligned, tck at 20 ns off the clk grid
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    forever begin
      #416ps;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #417ps;
      clk = 1'b0;
    end
  end

  initial begin
    #3.3ns;
    forever begin
      #10ns tck = 1'b1;
      #10ns tck = 1'b0;
    end
  end

  // resets and the enqueue valids start unknown, every other input starts low
  logic rst_n;
  logic s_axi_aresetn;
  logic trst_n;
  logic [3:0] enq_in_valid;
  logic [3:0] desc_valid = '0;
  logic [511:0] desc_data = '0;
  logic [1:0] deq_valid = '0;
  logic [23:0] deq_flow = '0;
  logic [2047:0] enq_in_data = '0;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b1;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire [3:0] desc_ready;
  wire [3:0] steer_valid;
  wire [3:0] steer_bulk;
  wire [47:0] steer_flow;
  wire [39:0] steer_tag;
  wire [1:0] deq_ready;
  wire [3:0] enq_out_valid;
  wire [2047:0] enq_out_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire tdo;
  wire [15:0] scan_out;

  efd_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .steer_valid(steer_valid),
    .steer_bulk(steer_bulk),
    .steer_flow(steer_flow),
    .steer_tag(steer_tag),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_flow(deq_flow),
    .enq_in_valid(enq_in_valid),
    .enq_in_data(enq_in_data),
    .enq_out_valid(enq_out_valid),
    .enq_out_data(enq_out_data),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int failures = 0;
  bit checking = 0;
  int enq_edges = 0;

  // On a stitched netlist scan_out shows the last flop of each chain while scan_en is low, and some of
  // those flops have no reset, so +scan_stitched leaves scan_out out of the check.
  bit scan_out_checked = 1;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORTED)
      $error("%s", text);
  endfunction

  // the enqueue valids have no reset and become known two edges after their inputs
  always @(posedge clk)
    if (!$isunknown(enq_in_valid) && enq_edges < 2)
      enq_edges++;

  // control outputs, sampled in the middle of each clk cycle
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(desc_ready))
        fail($sformatf("desc_ready is %b", desc_ready));
      if ($isunknown(deq_ready))
        fail($sformatf("deq_ready is %b", deq_ready));
      if ($isunknown(steer_valid))
        fail($sformatf("steer_valid is %b", steer_valid));
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail($sformatf("AXI awready %b wready %b bvalid %b arready %b rvalid %b", s_axi_awready, s_axi_wready,
                       s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail($sformatf("bresp is %b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp}))
        fail($sformatf("rdata %h rresp %b", s_axi_rdata, s_axi_rresp));
      if (scan_out_checked && $isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      for (int lane = 0; lane < 4; lane++)
        if (steer_valid[lane] === 1'b1 &&
            $isunknown({steer_bulk[lane], steer_flow[12*lane +: 12], steer_tag[10*lane +: 10]}))
          fail($sformatf("lane %0d decision: bulk %b flow %h tag %h", lane, steer_bulk[lane],
                         steer_flow[12*lane +: 12], steer_tag[10*lane +: 10]));
    end
    if (enq_edges >= 2 && $isunknown(enq_out_valid))
      fail($sformatf("enq_out_valid is %b two edges after enq_in_valid was driven", enq_out_valid));
  end

  // tap controller state, to know when tdo is shifting
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR,
    UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (checking && (tap_state == SHIFT_DR || tap_state == SHIFT_IR) && $isunknown(tdo))
        fail($sformatf("tdo is %b in %s", tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  task automatic tap_step(input bit mode, input bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle();
    logic ignored;
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_shift_ir(input bit [3:0] code);
    logic ignored;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_shift_dr(input int length, output logic [63:0] data_out);
    logic ignored;
    data_out = 'x;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, 0, data_out[i]);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_check(input string what);
    logic [63:0] data;
    tap_shift_dr(32, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %h", what, data[31:0]));
    tap_shift_ir(IR_MBIST_STATUS);
    tap_shift_dr(STATUS_BITS, data);
    if ($isunknown(data[STATUS_BITS-1:0]))
      fail($sformatf("%s: BIST status reads %h", what, data[STATUS_BITS-1:0]));
    tap_shift_ir(IR_BYPASS);
    tap_shift_ir(IR_IDCODE);
  endtask

  // register access, one transfer at a time
  bit [11:0] register_map [] = '{12'h008, 12'h00C, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h02C,
                                  12'h030, 12'h034, 12'h038};

  task automatic axi_read(input bit [11:0] address, output logic [31:0] data);
    @(negedge clk);
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    do
      @(posedge axi_clk);
    while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 0;
    do
      @(posedge axi_clk);
    while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    @(negedge clk);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data);
    @(negedge clk);
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    do
      @(posedge axi_clk);
    while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1);
    @(negedge clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    do
      @(posedge axi_clk);
    while (s_axi_bvalid !== 1'b1);
    @(negedge clk);
  endtask

  task automatic registers_check(input string what);
    logic [31:0] data;
    axi_read(12'h000, data);
    if (data !== ID_VALUE)
      fail($sformatf("%s: ID reads %h", what, data));
    foreach (register_map[i]) begin
      axi_read(register_map[i], data);
      if ($isunknown(data))
        fail($sformatf("%s: register %h reads %h", what, register_map[i], data));
    end
  endtask

  // descriptors on all four lanes from a small pool of keys, so that flows repeat and turn heavy
  bit traffic_on = 0;
  int accepted = 0;
  int decisions = 0;
  int bulk = 0;
  bit [11:0] priority_flows [$];

  function automatic bit [127:0] descriptor(int lane);
    bit [103:0] key;
    key = {96'h5EED_0000_0000_0000_0000_0000, 4'(lane), 4'($urandom_range(15))};
    return {10'($urandom), 14'($urandom_range(1500, 64)), key};
  endfunction

  // what the ports will take at the next edge is known half a cycle ahead
  bit [3:0] desc_taking = '0;
  bit [1:0] deq_taking = '0;

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (steer_valid[lane] === 1'b1) begin
        decisions++;
        if (steer_bulk[lane] === 1'b1)
          bulk++;
        else if (priority_flows.size() < 64)
          priority_flows.push_back(steer_flow[12*lane +: 12]);
      end
      accepted += desc_taking[lane];
      if (desc_taking[lane] || desc_valid[lane] == 1'b0) begin
        desc_valid[lane] = traffic_on;
        desc_data[128*lane +: 128] = descriptor(lane);
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (deq_taking[port] || deq_valid[port] == 1'b0) begin
        deq_valid[port] = traffic_on && priority_flows.size() > 0;
        if (deq_valid[port])
          deq_flow[12*port +: 12] = priority_flows.pop_front();
      end
    end
    desc_taking = desc_valid & desc_ready;
    deq_taking = deq_valid & deq_ready;
  end

  task automatic wait_ready(input string what);
    int waited;
    waited = 0;
    while (desc_ready !== 4'hF || deq_ready !== 2'b11) begin
      @(posedge clk);
      if (++waited > 3000) begin
        fail($sformatf("%s: ports not ready after %0d cycles", what, waited));
        break;
      end
    end
  endtask

  task automatic traffic(input string what, input int cycles);
    int before_accepted;
    int before_decisions;
    int before_bulk;
    before_accepted = accepted;
    before_decisions = decisions;
    before_bulk = bulk;
    traffic_on = 1;
    repeat (cycles)
      @(posedge clk);
    traffic_on = 0;
    repeat (40)
      @(posedge clk);
    if (accepted == before_accepted)
      fail($sformatf("%s: no descriptor accepted", what));
    if (decisions - before_decisions != accepted - before_accepted)
      fail($sformatf("%s: %0d decisions for %0d descriptors", what, decisions - before_decisions,
                     accepted - before_accepted));
    $display("%s: %0d descriptors, %0d decisions, %0d bulk", what, accepted - before_accepted,
             decisions - before_decisions, bulk - before_bulk);
  endtask

  // every reset together with the clocks running, then each alone in mid-traffic
  initial begin
    if ($test$plusargs("scan_stitched")) begin
      scan_out_checked = 0;
      $display("scan_out not checked: stitched chains");
    end
    repeat (4)
      @(posedge clk);
    #200ps;
    enq_in_valid = 4'h0;
    rst_n = 0;
    s_axi_aresetn = 0;
    trst_n = 0;
    repeat (2)
      @(posedge clk);
    checking = 1;
    repeat (40)
      @(posedge clk);
    #200ps;
    rst_n = 1;
    s_axi_aresetn = 1;
    trst_n = 1;

    wait_ready("after reset");
    registers_check("after reset");
    axi_write(12'h008, 32'd3);
    axi_write(12'h00C, 32'd4000);
    tap_idle();
    tap_check("after reset");
    enq_in_valid = 4'hA;
    enq_in_data = {64{$urandom}};
    traffic("after reset", 200);

    traffic_on = 1;
    @(negedge clk);
    s_axi_aresetn = 0;
    repeat (8)
      @(posedge axi_clk);
    #200ps;
    s_axi_aresetn = 1;
    registers_check("after an AXI reset");

    @(negedge tck);
    trst_n = 0;
    repeat (2)
      @(posedge tck);
    #1ns;
    trst_n = 1;
    tap_idle();
    tap_check("after a TAP reset");

    @(negedge clk);
    #200ps;
    rst_n = 0;
    repeat (8)
      @(posedge clk);
    #200ps;
    rst_n = 1;
    traffic_on = 0;
    repeat (20)
      @(posedge clk);
    wait_ready("after a core reset");
    registers_check("after a core reset");
    traffic("after a core reset", 100);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown values", failures);
      $fatal(1, "unknown control outputs");
    end
    $finish;
  end

  initial begin
    #400us;
    $fatal(1, "xcheck: no end after 400 us");
  end

endmodule
