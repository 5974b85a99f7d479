// cep_top four-state bench

`timescale 1ns/1ps

module cep_reset_tb;

  localparam real PERIOD = 0.943;
  localparam int RESET_CYCLES = 4;
  localparam int CLEAR_LIMIT = 330;
  localparam int SETTLE_CYCLES = 64;
  localparam int AXI_TIMEOUT = 400;
  localparam int CLEAR_ROWS = 256;
  localparam int BIST_LIMIT = 6000;
  localparam int BEAT_REST = 3;
  localparam logic [255:0] BEAT = 256'h0000_0000_0000_1234_0000_0100;

  // Register addresses and bits
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FILTER0 = 12'h040;
  localparam logic [11:0] EVENT_COUNT = 12'h080;
  localparam int ENABLE = 0;
  localparam int BIST_START = 1;
  localparam int BIST_DONE = 3;
  localparam int BIST_PASS = 4;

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
  bit matching;
  int ready_cycle;
  logic [6:0] controls;
  logic [2:0] config_readies;
  logic [2:0] config_handshakes;

  // Traffic and clear monitor state
  bit offering;
  bit streaming;
  int rest;
  int beats_accepted;
  int clear_cycles;
  int clear_handshakes;

  // Configuration reset drive
  bit aresetn_unknown;
  logic aresetn_level;
  logic aresetn_applied;
  int reset_edge_cycle;
  int reset_edges_checked;
  int unknown_edges;
  int match_beats;

  assign controls = {s_axis_evt_tready, m_axis_match_tvalid, s_axil_awready, s_axil_wready, s_axil_arready,
                     s_axil_bvalid, s_axil_rvalid};
  assign config_readies = {s_axil_awready, s_axil_wready, s_axil_arready};
  assign config_handshakes = {s_axil_awvalid & s_axil_awready, s_axil_wvalid & s_axil_wready, s_axil_arvalid & s_axil_arready};

  // Core registers that a configuration reset input sampled between configuration edges would make unknown
  logic [163:0] core_state;
  assign core_state = {dut.core_reset, dut.cfg_reset, dut.cfg_clock_enable, dut.engine_empty,
                       dut.u_cfg.ctrl_enable, dut.u_cfg.enable_seen, dut.u_cfg.stalled, dut.u_cfg.engine_busy,
                       dut.u_cfg.bist_start_request, dut.u_cfg.counter_clear_request, dut.u_cfg.root_enable,
                       dut.u_ingress.beat_valid, dut.u_ingress.time_valid, dut.u_ingress.now,
                       dut.u_ingress.root_enable, dut.u_ingress.time_enable,
                       dut.u_bist.state, dut.u_bist.address, dut.u_bist.bist_run, dut.u_bist.clear_row_valid,
                       dut.u_bist.maint_active, dut.u_bist.root_enable,
                       dut.u_stats.event_count, dut.u_stats.late_count, dut.u_stats.match_count,
                       dut.u_egress.count};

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
      if (!matching && m_axis_match_tvalid !== 1'b0) fail("match tvalid is not 0 after reset");
      if (m_axis_match_tvalid === 1'b1 && $isunknown(m_axis_match_tdata)) fail("unknown match tdata");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) fail("unknown read data");
      if ($isunknown(core_state)) fail($sformatf("unknown core register, state %h", core_state));
    end
  end

  // Check the configuration readies in every cycle of a clear
  // The readies hold for a configuration cycle, so a handshake at a configuration edge used the ready of both core cycles before it.
  always @(posedge clk) begin
    #(PERIOD * 0.75);
    if (checking && dut.u_bist.clear_row_valid === 1'b1) begin
      if (offering) clear_cycles++;
      if (config_handshakes !== 3'b000) begin
        clear_handshakes++;
        fail($sformatf("AXI4-Lite handshake in a clear cycle, row %0d, aw w ar = %b", dut.u_bist.address, config_handshakes));
      end else if (config_readies !== 3'b000) begin
        fail($sformatf("AXI4-Lite ready high in a clear cycle, row %0d, awready wready arready = %b", dut.u_bist.address, config_readies));
      end
    end
  end

  // Drive s_axil_aresetn unknown between configuration edges
  // It takes its level shortly before each configuration edge and is unknown from just after it, so every core edge between
  // configuration edges samples an unknown. This proves the two-cycle path from it into the event ready register.
  always @(posedge clk) begin
    if (aresetn_unknown && cycle % 2 == 0) begin
      #(PERIOD / 8);
      s_axil_aresetn = 1'bx;
      #(2 * PERIOD - PERIOD / 4);
      if (aresetn_level === 1'b0 && aresetn_applied === 1'b1) reset_edge_cycle = cycle + 1;
      s_axil_aresetn = aresetn_level;
      aresetn_applied = aresetn_level;
    end
  end

  // Count the core edges that sample s_axil_aresetn unknown, and find none at a configuration edge
  always @(posedge clk) begin
    if (aresetn_unknown && cycle % 2 == 1 && s_axil_aresetn === 1'bx) unknown_edges++;
    if (aresetn_unknown && cycle % 2 == 0 && $isunknown(s_axil_aresetn)) fail("s_axil_aresetn unknown at a configuration edge");
    if (m_axis_match_tvalid === 1'b1 && m_axis_match_tready === 1'b1) match_beats++;
  end

  // Check that event ready is low from the configuration edge that samples s_axil_aresetn low
  always @(posedge clk) begin
    #(PERIOD * 0.75);
    if (checking && cycle == reset_edge_cycle - 1 && s_axis_evt_tready !== 1'b1) begin
      fail("event ready already low in the cycle before the configuration edge that samples the reset, so its fall is not seen");
    end
    if (checking && cycle == reset_edge_cycle) begin
      if (s_axis_evt_tready !== 1'b0) fail("event ready high in the cycle that begins at the configuration edge that samples s_axil_aresetn low");
      else reset_edges_checked++;
    end
  end

  // Offer event beats, each after a rest of a few cycles, so the port is ready whenever it is open
  always @(posedge clk) begin
    if (s_axis_evt_tvalid === 1'b1 && s_axis_evt_tready === 1'b1) begin
      beats_accepted++;
      rest = BEAT_REST;
    end else if (rest > 0) begin
      rest--;
    end
    #(PERIOD / 4);
    s_axis_evt_tvalid = streaming && rest == 0;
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
    if (!taken) fail($sformatf("no read data from %03h", address));
  endtask

  // Write one register, address and data together
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit answered;
    int waited;
    response = 2'bxx;
    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    do begin
      cfg_edge();
      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1;
      waited++;
      #(PERIOD / 4);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
    end while (!(address_done && data_done) && waited < AXI_TIMEOUT);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    if (!(address_done && data_done)) begin
      fail($sformatf("write to %03h not taken", address));
      return;
    end
    s_axil_bready = 1;
    waited = 0;
    do begin
      cfg_edge();
      answered = s_axil_bvalid === 1'b1;
      response = s_axil_bresp;
      waited++;
    end while (!answered && waited < AXI_TIMEOUT);
    #(PERIOD / 4);
    s_axil_bready = 0;
    if (!answered) fail($sformatf("no write response from %03h", address));
  endtask

  // Write a register and check an OKAY response
  task automatic write_okay(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    axi_write(address, value, response);
    if (response !== 2'b00) fail($sformatf("write of %08h to %03h answered %b", value, address, response));
  endtask

  // Offer a write of ID and a read of STATUS in turn, each as soon as the one before is answered
  task automatic offer_traffic(output logic [31:0] status);
    logic [1:0] response;
    write_okay(ID, 32'hFFFF_FFFF);
    axi_read(STATUS, status, response);
    if (response !== 2'b00) fail($sformatf("read of STATUS answered %b", response));
  endtask

  // Require a full clear seen with traffic offered, since the monitor proves nothing otherwise
  task automatic check_clear_seen(input string name);
    if (clear_cycles < CLEAR_ROWS) fail($sformatf("%s: only %0d clear cycles seen with traffic offered", name, clear_cycles));
    $display("Checked the clear %s: %0d cycles with traffic offered, %0d handshakes in them", name, clear_cycles, clear_handshakes);
    clear_cycles = 0;
    clear_handshakes = 0;
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0] response;

    errors = 0;
    checking = 0;
    matching = 0;
    ready_cycle = -1;
    offering = 0;
    streaming = 0;
    rest = 0;
    beats_accepted = 0;
    clear_cycles = 0;
    clear_handshakes = 0;
    aresetn_unknown = 0;
    aresetn_level = 0;
    aresetn_applied = 0;
    reset_edge_cycle = -1;
    reset_edges_checked = 0;
    unknown_edges = 0;
    match_beats = 0;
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
    aresetn_level = 1;
    aresetn_applied = 1;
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

    // Leave s_axil_aresetn unknown between configuration edges from here on
    aresetn_unknown = 1;
    repeat (8) @(posedge clk);
    #(PERIOD / 4);

    // Enable matching with traffic offered through the clear
    write_okay(FILTER0, 32'h0001_0000);
    write_okay(CTRL, 32'h1 << ENABLE);
    offering = 1;
    do offer_traffic(value); while (s_axis_evt_tready !== 1'b1 && cycle < ready_cycle + 2000);
    offer_traffic(value);
    offering = 0;
    check_clear_seen("after an enable");

    // Match a stream of beats, then reset the configuration under it
    matching = 1;
    m_axis_match_tready = 1;
    s_axis_evt_tdata = BEAT;
    streaming = 1;
    repeat (200) @(posedge clk);
    #(PERIOD / 4);
    aresetn_level = 0;
    repeat (6) cfg_edge();
    #(PERIOD / 4);
    aresetn_level = 1;
    repeat (40) @(posedge clk);
    streaming = 0;
    repeat (60) @(posedge clk);
    #(PERIOD / 4);
    if (reset_edges_checked != 1) fail($sformatf("event ready checked at %0d configuration edges that sample the reset, not 1", reset_edges_checked));
    axi_read(EVENT_COUNT, value, response);
    $display("Checked the configuration reset sampled at edge %0d, %0d beats accepted, EVENT_COUNT %0d",
             reset_edge_cycle, beats_accepted, value);
    if (value == 0 || beats_accepted == 0) fail("no beat counted before the configuration reset");

    // Run the march with traffic offered through the clear that ends it
    write_okay(CTRL, 32'h1 << BIST_START);
    offering = 1;
    do offer_traffic(value); while (value[BIST_DONE] !== 1'b1 && cycle < ready_cycle + BIST_LIMIT);
    offering = 0;
    if (value[BIST_DONE] !== 1'b1 || value[BIST_PASS] !== 1'b1) fail($sformatf("STATUS reads %08h after the march", value));
    check_clear_seen("after a march");
    repeat (8) @(posedge clk);
    if (unknown_edges < (cycle - ready_cycle) / 2 - 200) fail($sformatf("s_axil_aresetn unknown at only %0d core edges", unknown_edges));
    $display("Checked %0d core edges with s_axil_aresetn unknown, %0d match beats accepted", unknown_edges, match_beats);
    if (match_beats == 0) fail("no match beat under the unknown configuration reset");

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
