// cep_top reset from unknown state

`timescale 1ns/1ps

module cep_reset_tb;

  localparam real PERIOD = 0.943;
  localparam int RESET_CYCLES = 4;
  localparam int CLEAR_LIMIT = 330;
  localparam int SETTLE_CYCLES = 64;
  localparam int AXI_TIMEOUT = 40;

  // Ports of cep_top
  logic clk;
  logic rst_n;
  logic cfg_phase;
  logic [255:0] s_axis_evt_tdata;
  logic s_axis_evt_tvalid;
  logic s_axis_evt_tready;
  logic [127:0] m_axis_match_tdata;
  logic m_axis_match_tvalid;
  logic m_axis_match_tready;
  logic s_axil_aresetn;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cep_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_phase(cfg_phase),
    .s_axis_evt_tdata(s_axis_evt_tdata),
    .s_axis_evt_tvalid(s_axis_evt_tvalid),
    .s_axis_evt_tready(s_axis_evt_tready),
    .m_axis_match_tdata(m_axis_match_tdata),
    .m_axis_match_tvalid(m_axis_match_tvalid),
    .m_axis_match_tready(m_axis_match_tready),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [31:0] expected_id;
  int cycle;
  int errors;
  bit checking;
  int ready_cycle;
  logic [6:0] controls;

  assign controls = {s_axis_evt_tready, m_axis_match_tvalid, s_axil_awready, s_axil_wready, s_axil_arready,
                     s_axil_bvalid, s_axil_rvalid};

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Generate the core and scan clocks
  initial begin
    clk = 0;
    cycle = 0;
    forever begin
      #(PERIOD / 2);
      clk = 1;
      cycle = cycle + 1;
      #(PERIOD / 2);
      clk = 0;
    end
  end

  initial begin
    test_clk = 0;
    forever #5 test_clk = ~test_clk;
  end

  // Mark the core cycles that begin on a configuration edge
  always @(posedge clk) begin
    cfg_phase <= #(PERIOD / 4) (cycle % 2 == 0);
  end

  // Check the control outputs late in every cycle
  always @(posedge clk) begin
    #(PERIOD * 0.75);
    if (checking) begin
      if ($isunknown(controls)) fail($sformatf("unknown control output, tready tvalid awready wready arready bvalid rvalid = %b", controls));
      if (m_axis_match_tvalid !== 1'b0) fail("match tvalid is not 0 after reset");
    end
  end

  // Wait for a configuration edge, where the handshake signals still show the cycle before it
  task automatic cfg_edge();
    do @(posedge clk); while (cycle % 2 != 0);
  endtask

  // Read one register
  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    bit taken;
    int waited;
    value = 'x;
    response = 2'bxx;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    waited = 0;
    do begin
      cfg_edge();
      taken = s_axil_arready === 1'b1;
      waited++;
    end while (!taken && waited < AXI_TIMEOUT);
    #(PERIOD / 4);
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    if (!taken) fail("read address not taken");
    waited = 0;
    do begin
      cfg_edge();
      taken = s_axil_rvalid === 1'b1;
      value = s_axil_rdata;
      response = s_axil_rresp;
      waited++;
    end while (!taken && waited < AXI_TIMEOUT);
    #(PERIOD / 4);
    s_axil_rready = 0;
    if (!taken) fail("no read data");
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0] response;

    errors = 0;
    checking = 0;
    ready_cycle = -1;
    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      $display("FOUR-STATE FAIL: no +expected_id=HEX given");
      $error("no expected identifier");
      $finish;
    end

    // Hold both resets and every other input at rest
    rst_n = 0;
    s_axil_aresetn = 0;
    cfg_phase = 1;
    s_axis_evt_tdata = '0;
    s_axis_evt_tvalid = 0;
    m_axis_match_tready = 0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    // Confirm that the design starts unknown, or the check below proves nothing
    #(PERIOD / 4);
    if (!$isunknown(m_axis_match_tvalid)) fail("match tvalid is known before any clock edge, so the start is not unknown");

    // Release both resets after their minimum length
    // The configuration clock first rises on core edge 2, so edges 2 and 4 are its two reset cycles.
    $display("Applying core reset for %0d cycles and configuration reset for %0d configuration cycles", RESET_CYCLES, RESET_CYCLES / 2);
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1;
    s_axil_aresetn = 1;
    checking = 1;
    $display("Resets released at cycle %0d, checking control outputs", cycle);

    // Wait for the clear sequence
    while (s_axis_evt_tready !== 1'b1 && cycle < RESET_CYCLES + CLEAR_LIMIT) @(posedge clk);
    if (s_axis_evt_tready !== 1'b1) begin
      fail("event ready still low after the clear sequence");
    end else begin
      ready_cycle = cycle;
      $display("Event ready rose at cycle %0d", ready_cycle);
    end
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Read the block identifier
    axi_read(12'h000, value, response);
    if (value !== expected_id || response !== 2'b00) fail($sformatf("ID reads %08h answered %b, expected %08h", value, response, expected_id));
    else $display("ID reads %08h at cycle %0d", value, cycle);
    repeat (8) @(posedge clk);

    $display("Checked %0d cycles after reset, %0d errors", cycle - RESET_CYCLES, errors);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
