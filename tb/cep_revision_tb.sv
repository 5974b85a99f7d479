// cep_top identifier after a metal change

`timescale 1ns/1ps

module cep_revision_tb;

  localparam real PERIOD = 0.943;
  localparam int RESET_CYCLES = 4;
  localparam int CLEAR_LIMIT = 330;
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

  int cycle;
  int errors;
  logic [31:0] expected_id;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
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
    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      $display("REVISION FAIL: no +expected_id=HEX given");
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

    // Release both resets after their minimum length
    $display("Applying both resets for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1;
    s_axil_aresetn = 1;

    // Wait for the clear sequence, during which the port stalls
    while (s_axis_evt_tready !== 1'b1 && cycle < RESET_CYCLES + CLEAR_LIMIT) @(posedge clk);
    if (s_axis_evt_tready !== 1'b1) fail("event ready still low after the clear sequence");
    else $display("Event ready rose at cycle %0d", cycle);

    // Read the identifier and compare it with the expected revision
    axi_read(12'h000, value, response);
    $display("ID reads %08h with response %b, expected %08h", value, response, expected_id);
    if (value !== expected_id) fail($sformatf("ID reads %08h, expected %08h", value, expected_id));
    if (response !== 2'b00) fail($sformatf("ID read answered %b, expected OKAY", response));
    repeat (4) @(posedge clk);

    if (errors == 0) begin
      $display("REVISION PASS");
    end else begin
      $display("REVISION FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
