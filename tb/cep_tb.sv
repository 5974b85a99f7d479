// cep_top testbench

`timescale 1ns/1ps

module cep_tb;

  // Command and expected-beat formats
  localparam int COMMAND_DEPTH = 16384;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int AXI_TIMEOUT = 2500;
  localparam int LATENCY_LIMIT = 10;
  localparam int CLEAR_LOW_MIN = 250;
  localparam int CLEAR_LOW_MAX = 330;

  localparam logic [7:0] OP_EVENT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_SYNC = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_POLL = 8'h07;
  localparam logic [7:0] OP_READY = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_CONFIG_RESET = 8'h0A;
  localparam logic [7:0] OP_MARK = 8'h0B;
  localparam logic [7:0] OP_WRITE_READ = 8'h0C;
  localparam logic [7:0] OP_OFFER_WAIT = 8'h0D;
  localparam logic [7:0] OP_STALL_FROM = 8'h0E;
  localparam logic [7:0] OP_WAIT_READY = 8'h0F;
  localparam logic [7:0] OP_REPORT = 8'h10;
  localparam logic [7:0] OP_NOTE = 8'h11;
  localparam logic [7:0] OP_OVERLAP = 8'h12;
  localparam logic [7:0] OP_PROBE = 8'h13;
  localparam logic [7:0] OP_HEADER = 8'hFE;
  localparam logic [7:0] OP_END = 8'hFF;

  // Event flags
  localparam int FLAG_STRICT = 0;
  localparam int FLAG_WINDOW_FIRST = 1;
  localparam int FLAG_WINDOW_LAST = 2;
  localparam int FLAG_ANCHORED = 3;

  // Reset flags
  localparam int FLAG_KEEP_OFFERING = 0;

  // Anchor references
  localparam int AFTER_WRITE = 0;
  localparam int AFTER_CONFIG_RESET = 1;
  localparam int AFTER_CORE_RELEASE = 2;

  // Expected-beat flags
  localparam int FLAG_OPTIONAL = 0;
  localparam int FLAG_GROUP_FIRST = 1;
  localparam int FLAG_LATENCY = 2;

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

  // Run settings
  string test_name;
  string case_dir;
  real period;
  logic [319:0] commands [0:COMMAND_DEPTH-1];
  logic [159:0] expected [0:EXPECTED_DEPTH-1];
  int command_count;
  int expected_count;
  int watchdog_cycles;
  int errors;
  bit finished;

  // Clock phases
  int cycle;
  logic reference_clk;
  logic phase_drive;
  logic phase_stream;
  logic phase_sample;

  // Event driver state
  int event_queue [0:COMMAND_DEPTH-1];
  int released;
  int offered;
  bit offering;
  int offer_command;
  int offer_cycle;
  int last_accept_cycle;
  bit flush_request;
  int accept_cycle [0:COMMAND_DEPTH-1];
  int accepted_count;

  // Anchor of a probe or a held beat
  bit anchor_armed;
  bit anchor_probe;
  int anchor_reference;
  int anchor_offset;
  int anchor_cycle;
  bit probe_active;
  logic [255:0] probe_beat;
  int probes_refused;
  int anchored_offered;

  // Window and latency figures
  int window_first_cycle;
  int window_last_cycle;
  int window_first_count;
  int window_last_count;
  real window_first_ns;
  real window_last_ns;
  int latency_max;
  int latency_count;

  // Match checker state
  int match_index;
  int matches_seen;
  bit beat_pending;
  int beat_first_cycle;
  int previous_beat_cycle;
  int previous_beat_command;
  logic [15:0] ready_pattern;

  // Monitor state
  bit reset_acted;
  int core_reset_low_cycle;
  int core_reset_release_cycle;
  bit clear_watch;
  int config_reset_low_cycle;
  bit config_reset_low;
  int last_tready_high;
  int stall_from;
  int write_accept_cycle;
  logic previous_valid;
  logic previous_ready;
  logic [127:0] previous_data;
  logic [5:0] previous_axi_control;
  logic [1:0] previous_bresp;
  logic [33:0] previous_read;
  bit axi_immediate;
  logic [31:0] last_read_value;
  bit read_open;
  bit write_open;

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    if (errors <= 30) $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 30) $display("Further errors are counted but not printed");
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("Run %s: %0d cycles, %0d events accepted, %0d matches checked, %0d errors",
             test_name, cycle, accepted_count, matches_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
`ifdef VERILATOR
      // Print the verdict first because this simulator stops at $error.
      $display("BENCH FAIL");
      $error("%0d checks failed in run %s", errors, test_name);
`else
      $error("%0d checks failed in run %s", errors, test_name);
      $display("BENCH FAIL");
`endif
    end
    $finish;
  endtask

  // Generate core clock and phases
  initial begin
    clk = 0;
    cycle = -1;
    reference_clk = 0;
    phase_drive = 0;
    phase_stream = 0;
    phase_sample = 0;
    period = 0.943;
    if ($value$plusargs("period_ns=%f", period)) begin
      $display("Core clock period %0.3f ns", period);
    end
    #(period);
    forever begin
      clk = 1;
      cycle = cycle + 1;
      reference_clk = (cycle % 2 == 0);
      phase_drive = 0;
      phase_stream = 0;
      phase_sample = 0;
      #(period * 0.25);
      phase_drive = 1;
      #(period * 0.1);
      phase_stream = 1;
      #(period * 0.15);
      clk = 0;
      #(period * 0.25);
      phase_sample = 1;
      #(period * 0.25);
    end
  end

  // Generate scan clock
  initial begin
    test_clk = 0;
    forever #5 test_clk = ~test_clk;
  end

  // Drive configuration phase
  always @(posedge phase_drive) begin
    cfg_phase <= reference_clk;
  end

  // Wait for bench phases
  task automatic drive_point();
    @(posedge phase_drive);
  endtask

  task automatic cfg_drive_point();
    if (axi_immediate) begin
      axi_immediate = 0;
      return;
    end
    do @(posedge phase_drive); while (cycle % 2 != 0);
  endtask

  task automatic cfg_sample_point();
    do @(posedge phase_sample); while (cycle % 2 != 1);
  endtask

  // Drive events and match ready
  // An offered event stays offered, unchanged, until it is accepted. A core reset withdraws it, as a
  // source reset with the block would, unless the case keeps it offered.
  always @(posedge phase_stream) begin
    int next;
    bit anchored;
    if (flush_request) begin
      flush_request <= 0;
      offering = 0;
      offered = released;
      last_accept_cycle = -1000000;
    end
    if (!offering && offered < released) begin
      next = event_queue[offered];
      anchored = commands[next][256 + FLAG_ANCHORED];
      if (anchored ? (anchor_cycle >= 0 && cycle >= anchor_cycle) : (cycle >= last_accept_cycle + int'(commands[next][311:288]))) begin
        if (anchored) begin
          if (cycle != anchor_cycle) fail($sformatf("held event %0d offered %0d cycles after its anchor", next, cycle - anchor_cycle));
          anchor_armed = 0;
          anchor_cycle = -1;
          anchored_offered++;
        end
        offer_command = next;
        offered = offered + 1;
        offering = 1;
        offer_cycle = cycle;
        s_axis_evt_tdata <= commands[offer_command][255:0];
      end
    end

    // Offer a probe for its one cycle alone
    // The probe is the source's one break of the stream protocol. It serves only where a refusal must
    // fall in one chosen cycle and in no other, at a counter clear during a BIST run and at the end of a
    // core reset, because a held beat would be refused in the next cycle too. It is never an event.
    probe_active = anchor_armed && anchor_probe && cycle == anchor_cycle;
    if (probe_active) begin
      if (offering) fail("probe beat meets an offered event");
      s_axis_evt_tdata <= probe_beat;
      anchor_armed = 0;
      anchor_cycle = -1;
    end
    s_axis_evt_tvalid <= offering || probe_active;
    m_axis_match_tready <= ready_pattern[cycle % 16];
  end

  // Arm the anchor of a probe or a held event
  task automatic arm_anchor(input bit probe, input int reference, input int offset);
    if (anchor_armed) fail("anchor armed while another waits");
    anchor_armed = 1;
    anchor_probe = probe;
    anchor_reference = reference;
    anchor_offset = offset;
    anchor_cycle = -1;
  endtask

  // Place the anchor at its reference cycle
  task automatic reference_seen(input int reference);
    if (anchor_armed && anchor_cycle < 0 && anchor_reference == reference) anchor_cycle = cycle + anchor_offset;
  endtask

  // Check one accepted match beat
  task automatic check_beat(input logic [127:0] beat);
    int index;
    int command;
    index = match_index;
    if (index < expected_count && expected[index][144 + FLAG_OPTIONAL] && expected[index][127:0] !== beat) begin
      while (index < expected_count && expected[index][144 + FLAG_OPTIONAL]) index++;
    end
    if (index >= expected_count) begin
      fail($sformatf("unexpected match beat %032h", beat));
      return;
    end
    if (expected[index][127:0] !== beat) begin
      fail($sformatf("match beat %0d is %032h, expected %032h", index, beat, expected[index][127:0]));
      match_index = index + 1;
      return;
    end
    matches_seen++;
    command = int'(expected[index][143:128]);
    if (expected[index][144 + FLAG_LATENCY]) begin
      if (expected[index][144 + FLAG_GROUP_FIRST]) begin
        if (accept_cycle[command] < 0) begin
          fail($sformatf("match beat %0d arrived before its event was accepted", index));
        end else begin
          latency_count++;
          if (beat_first_cycle - accept_cycle[command] > latency_max) latency_max = beat_first_cycle - accept_cycle[command];
          if (beat_first_cycle - accept_cycle[command] > LATENCY_LIMIT) begin
            fail($sformatf("first match of command %0d offered %0d cycles after acceptance", command, beat_first_cycle - accept_cycle[command]));
          end
        end
      end else if (command != previous_beat_command || beat_first_cycle != previous_beat_cycle + 1) begin
        fail($sformatf("match beat %0d offered in cycle %0d, not right after the beat before it", index, beat_first_cycle));
      end
    end
    previous_beat_cycle = cycle;
    previous_beat_command = command;
    match_index = index + 1;
  endtask

  // Check that every required beat before an index has been seen
  function automatic bit drained(input int limit);
    for (int i = match_index; i < limit && i < expected_count; i++) begin
      if (!expected[i][144 + FLAG_OPTIONAL]) return 0;
    end
    return 1;
  endfunction

  // Monitor ports at the sample point
  always @(posedge phase_sample) begin
    logic [5:0] axi_control;
    bit core_reset_recent;
    axi_control = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, 1'b0};
    core_reset_recent = rst_n !== 1'b1 || (cycle - core_reset_low_cycle) <= 4;

    // Check that the probe beat is refused
    if (probe_active) begin
      if (s_axis_evt_tready !== 1'b0) fail($sformatf("probe beat met event ready %b, not a refusal", s_axis_evt_tready));
      else probes_refused++;
    end

    // Accept events
    if (s_axis_evt_tvalid && !probe_active && s_axis_evt_tready === 1'b1) begin
      accept_cycle[offer_command] = cycle;
      accepted_count++;
      if (commands[offer_command][256 + FLAG_STRICT]) begin
        if (cycle != offer_cycle || offer_cycle != last_accept_cycle + int'(commands[offer_command][311:288])) begin
          fail($sformatf("timed event %0d accepted in cycle %0d, planned for cycle %0d",
                         offer_command, cycle, last_accept_cycle + int'(commands[offer_command][311:288])));
        end
      end
      if (commands[offer_command][256 + FLAG_WINDOW_FIRST]) begin
        window_first_cycle = cycle;
        window_first_count = accepted_count;
        window_first_ns = $realtime;
      end
      if (commands[offer_command][256 + FLAG_WINDOW_LAST]) begin
        window_last_cycle = cycle;
        window_last_count = accepted_count;
        window_last_ns = $realtime;
      end
      last_accept_cycle = cycle;
      offering = 0;
    end
    if (s_axis_evt_tready === 1'b1) last_tready_high = cycle;

    // Check match beats once reset has acted, since the output is arbitrary before
    if (reset_acted && m_axis_match_tvalid === 1'b1) begin
      if (!beat_pending) begin
        beat_pending = 1;
        beat_first_cycle = cycle;
      end
      if (m_axis_match_tready) begin
        check_beat(m_axis_match_tdata);
        beat_pending = 0;
      end
    end else begin
      beat_pending = 0;
    end

    if (reset_acted) begin

      // Hold an offered beat until it is accepted
      if (previous_valid === 1'b1 && !previous_ready && !core_reset_recent) begin
        if (m_axis_match_tvalid !== 1'b1) begin
          fail("match tvalid fell before the beat was accepted");
        end else if (m_axis_match_tdata !== previous_data) begin
          fail($sformatf("match tdata changed from %032h to %032h while stalled", previous_data, m_axis_match_tdata));
        end
      end

      // Change AXI4-Lite outputs only with the reference clock
      if (cycle % 2 == 1) begin
        if (axi_control !== previous_axi_control) begin
          fail($sformatf("AXI4-Lite handshake outputs changed after a core edge without a reference edge (%b to %b)",
                         previous_axi_control, axi_control));
        end
        if (s_axil_bvalid === 1'b1 && previous_axi_control[2] === 1'b1 && s_axil_bresp !== previous_bresp) begin
          fail("AXI4-Lite bresp changed without a reference edge");
        end
        if (s_axil_rvalid === 1'b1 && previous_axi_control[1] === 1'b1 && {s_axil_rresp, s_axil_rdata} !== previous_read) begin
          fail("AXI4-Lite rdata or rresp changed without a reference edge");
        end
      end

      // Find no unknown output
      if ($isunknown({s_axis_evt_tready, m_axis_match_tvalid, axi_control, scan_out})) begin
        fail("unknown value on a control output");
      end
      if (m_axis_match_tvalid === 1'b1 && $isunknown(m_axis_match_tdata)) fail("unknown value on match tdata");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) fail("unknown value on bresp");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) fail("unknown value on rdata or rresp");

      // Hold ready low in core reset
      if (rst_n === 1'b0 && cycle >= core_reset_low_cycle + 2 &&
          (s_axis_evt_tready !== 1'b0 || s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)) begin
        fail("a ready output is high in core reset");
      end

      // Hold ready low in configuration reset
      if (config_reset_low && cycle >= config_reset_low_cycle + 3 &&
          (s_axis_evt_tready !== 1'b0 || s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)) begin
        fail("a ready output is high in configuration reset");
      end

      // Hold ready low in the clear sequence after a core reset
      if (clear_watch && rst_n === 1'b1) begin
        if (cycle < core_reset_release_cycle + CLEAR_LOW_MIN) begin
          if (s_axis_evt_tready !== 1'b0 || s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
            fail($sformatf("a ready output is high %0d cycles after core reset", cycle - core_reset_release_cycle));
            clear_watch = 0;
          end
        end else if (s_axis_evt_tready === 1'b1) begin
          $display("Clear sequence after core reset: event ready rose %0d cycles after release", cycle - core_reset_release_cycle);
          clear_watch = 0;
        end else if (cycle > core_reset_release_cycle + CLEAR_LOW_MAX) begin
          fail("event ready still low long after core reset");
          clear_watch = 0;
        end
      end
    end

    // Serve one AXI4-Lite transaction at a time
    if (cycle % 2 == 1) begin
      if (s_axil_aresetn !== 1'b1) begin
        read_open = 0;
        write_open = 0;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready) read_open = 0;
      if (s_axil_bvalid === 1'b1 && s_axil_bready) write_open = 0;
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        if (read_open || write_open) fail("read address taken while another transaction is open");
        read_open = 1;
      end
      if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1)) begin
        if (read_open) fail("write taken while a read is open");
        write_open = 1;
      end
    end

    previous_valid = m_axis_match_tvalid;
    previous_ready = m_axis_match_tready;
    previous_data = m_axis_match_tdata;
    previous_axi_control = axi_control;
    previous_bresp = s_axil_bresp;
    previous_read = {s_axil_rresp, s_axil_rdata};
  end

  // Stop a run that hangs
  initial begin
    wait (watchdog_cycles > 0);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
    finish_run();
  end

  // Write one register
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           input logic [1:0] order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    response = 2'bxx;
    cfg_drive_point();
    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      cfg_sample_point();
      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1;
      if (s_axil_bvalid === 1'b1 && !(address_done && data_done)) fail("bvalid before the write was taken");
      cfg_drive_point();
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done && (order != 1 || address_done);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h not taken", address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        return;
      end
    end
    write_accept_cycle = cycle;
    reference_seen(AFTER_WRITE);
    s_axil_bready = 1;
    waited = 0;
    forever begin
      cfg_sample_point();
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response from %03h", address));
        break;
      end
    end
    cfg_drive_point();
    s_axil_bready = 0;
  endtask

  // Read one register
  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response,
                          output int tready_high_at_start);
    int waited;
    value = 'x;
    response = 2'bxx;
    cfg_drive_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    waited = 0;
    forever begin
      cfg_sample_point();
      if (s_axil_rvalid === 1'b1) fail("rvalid before the read was taken");
      if (s_axil_arready === 1'b1) break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h not taken", address));
        cfg_drive_point();
        s_axil_arvalid = 0;
        return;
      end
    end
    tready_high_at_start = last_tready_high;
    cfg_drive_point();
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    waited = 0;
    forever begin
      cfg_sample_point();
      if (s_axil_rvalid === 1'b1) begin
        value = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no read data from %03h", address));
        break;
      end
    end
    cfg_drive_point();
    s_axil_rready = 0;
  endtask

  // Write and read in one cycle
  task automatic axi_write_read(input logic [11:0] address, input logic [31:0] value, output logic [1:0] write_response,
                                output logic [31:0] read_value, output logic [1:0] read_response);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_answered;
    bit read_answered;
    int waited;
    write_response = 2'bxx;
    read_value = 'x;
    read_response = 2'bxx;
    cfg_drive_point();
    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = address;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_arvalid = 1;
    s_axil_bready = 1;
    s_axil_rready = 1;
    address_done = 0;
    data_done = 0;
    read_done = 0;
    write_answered = 0;
    read_answered = 0;
    waited = 0;
    while (!(write_answered && read_answered)) begin
      cfg_sample_point();
      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1;
      if (s_axil_arvalid && s_axil_arready === 1'b1) read_done = 1;
      if (s_axil_bvalid === 1'b1 && !write_answered) begin
        write_response = s_axil_bresp;
        write_answered = 1;
      end
      if (s_axil_rvalid === 1'b1 && !read_answered) begin
        read_value = s_axil_rdata;
        read_response = s_axil_rresp;
        read_answered = 1;
        if (!write_answered) fail("read answered before the write that started with it");
      end
      cfg_drive_point();
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      s_axil_arvalid = !read_done;
      s_axil_bready = !write_answered;
      s_axil_rready = !read_answered;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write and read of %03h not answered", address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_arvalid = 0;
        s_axil_bready = 0;
        s_axil_rready = 0;
        return;
      end
    end
  endtask

  // Offer a second transaction while the answer to the first is held back
  task automatic axi_overlap(input logic [11:0] read_address, input logic [11:0] write_address, input logic [31:0] value,
                             input bit read_first, input int hold, output logic [1:0] write_response,
                             output logic [31:0] read_value, output logic [1:0] read_response);
    bit address_done;
    bit data_done;
    bit read_done;
    bit first_done;
    bit write_answered;
    bit read_answered;
    int held;
    int waited;
    write_response = 2'bxx;
    read_value = 'x;
    read_response = 2'bxx;
    address_done = 0;
    data_done = 0;
    read_done = 0;
    write_answered = 0;
    read_answered = 0;
    held = 0;
    waited = 0;
    cfg_drive_point();
    s_axil_awaddr = write_address;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = read_address;
    s_axil_arvalid = read_first;
    s_axil_awvalid = !read_first;
    s_axil_wvalid = !read_first;
    s_axil_bready = 0;
    s_axil_rready = 0;
    while (!(write_answered && read_answered)) begin
      cfg_sample_point();
      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1;
      if (s_axil_arvalid && s_axil_arready === 1'b1) read_done = 1;
      if (s_axil_bvalid === 1'b1 && s_axil_bready && !write_answered) begin
        write_response = s_axil_bresp;
        write_answered = 1;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready && !read_answered) begin
        read_value = s_axil_rdata;
        read_response = s_axil_rresp;
        read_answered = 1;
      end
      first_done = read_first ? read_done : (address_done && data_done);
      if (first_done) held++;
      cfg_drive_point();
      s_axil_arvalid = !read_done && (read_first || first_done);
      s_axil_awvalid = !address_done && (!read_first || first_done);
      s_axil_wvalid = !data_done && (!read_first || first_done);
      s_axil_rready = !read_answered && read_done && (!read_first || held > hold);
      s_axil_bready = !write_answered && address_done && data_done && (read_first || held > hold);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("overlapping read of %03h and write of %03h not answered", read_address, write_address));
        break;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
  endtask

  // Compare a read value with its expected range
  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response,
                            input logic [255:0] data);
    logic [31:0] masked;
    logic [31:0] low;
    logic [31:0] high;
    masked = value & data[95:64];
    low = data[31:0];
    high = data[63:32];
    if (data[98]) begin
      low = last_read_value & data[95:64];
      high = low;
    end
    last_read_value = value;
    if (response !== data[97:96]) begin
      fail($sformatf("read of %03h answered %0d, expected %0d", address, response, data[97:96]));
    end
    if ($isunknown(masked) || (masked - low) > (high - low)) begin
      if (low == high) fail($sformatf("read of %03h gave %08h, expected %08h", address, masked, low));
      else fail($sformatf("read of %03h gave %08h, expected %08h to %08h", address, masked, low, high));
    end
  endtask

  // Run the commands
  initial begin
    logic [319:0] command;
    logic [7:0] op;
    int count;
    logic [31:0] argument;
    logic [255:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] value;
    int snapshot;
    int waited;

    errors = 0;
    finished = 0;
    watchdog_cycles = 0;
    released = 0;
    offered = 0;
    offering = 0;
    offer_command = 0;
    offer_cycle = 0;
    last_accept_cycle = -1000000;
    flush_request = 0;
    accepted_count = 0;
    window_first_cycle = -1;
    window_last_cycle = -1;
    window_first_count = 0;
    window_last_count = 0;
    window_first_ns = 0.0;
    window_last_ns = 0.0;
    latency_max = 0;
    latency_count = 0;
    match_index = 0;
    matches_seen = 0;
    beat_pending = 0;
    beat_first_cycle = 0;
    previous_beat_cycle = -1000000;
    previous_beat_command = -1;
    ready_pattern = 16'hFFFF;
    reset_acted = 0;
    core_reset_low_cycle = 0;
    core_reset_release_cycle = 0;
    clear_watch = 0;
    config_reset_low_cycle = 0;
    config_reset_low = 0;
    last_tready_high = -1000000;
    stall_from = 0;
    write_accept_cycle = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_data = '0;
    previous_axi_control = '0;
    previous_bresp = '0;
    previous_read = '0;
    axi_immediate = 0;
    last_read_value = '0;
    read_open = 0;
    write_open = 0;
    for (int i = 0; i < COMMAND_DEPTH; i++) accept_cycle[i] = -1;
    anchor_armed = 0;
    anchor_probe = 0;
    anchor_reference = 0;
    anchor_offset = 0;
    anchor_cycle = -1;
    probe_active = 0;
    probe_beat = '0;
    probes_refused = 0;
    anchored_offered = 0;

    // Hold inputs at rest
    rst_n = 0;
    cfg_phase = 0;
    s_axis_evt_tdata = '0;
    s_axis_evt_tvalid = 0;
    m_axis_match_tready = 1;
    s_axil_aresetn = 0;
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

    // Load the run
    if (!$value$plusargs("test=%s", test_name)) test_name = "full_load";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/";
    $display("Loading run %s from %s", test_name, case_dir);
    for (int i = 0; i < COMMAND_DEPTH; i++) commands[i] = '0;
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = '0;
    $readmemh({case_dir, test_name, "_commands.hex"}, commands);
    $readmemh({case_dir, test_name, "_matches.hex"}, expected);
    if (commands[0][319:312] !== OP_HEADER) begin
      fail($sformatf("no command file for run %s", test_name));
      finish_run();
    end
    command_count = int'(commands[0][311:288]);
    expected_count = int'(commands[0][287:256]);
    watchdog_cycles = int'(commands[0][31:0]);
    if (command_count > COMMAND_DEPTH || expected_count > EXPECTED_DEPTH) begin
      fail("run is larger than the bench's tables");
      finish_run();
    end
    if (expected_count > 0 && expected[expected_count - 1][159:152] !== 8'hA5) begin
      fail($sformatf("match file for run %s is missing or short", test_name));
      finish_run();
    end
    $display("Run %s: %0d commands, %0d expected match beats, watchdog at %0d cycles",
             test_name, command_count, expected_count, watchdog_cycles);

    // Apply both resets
    config_reset_low = 1;
    repeat (8) drive_point();
    reset_acted = 1;
    repeat (8) drive_point();
    while (cycle % 2 != 1) drive_point();
    rst_n = 1;
    core_reset_low_cycle = cycle;
    core_reset_release_cycle = cycle;
    clear_watch = 1;
    drive_point();
    s_axil_aresetn = 1;
    config_reset_low = 0;

    for (int pc = 1; pc < command_count && !finished; pc++) begin
      command = commands[pc];
      op = command[319:312];
      count = int'(command[311:288]);
      argument = command[287:256];
      data = command[255:0];
      case (op)

        OP_EVENT: begin
          if (argument[FLAG_ANCHORED]) arm_anchor(0, int'(argument[9:8]), count);
          event_queue[released] = pc;
          released++;
        end

        OP_WRITE: begin
          axi_write(argument[11:0], data[31:0], data[35:32], data[39:38], response);
          if (response !== data[37:36]) begin
            fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data[31:0], argument[11:0], response, data[37:36]));
          end
        end

        OP_READ: begin
          axi_read(argument[11:0], value, response, snapshot);
          check_read(argument[11:0], value, response, data);
        end

        OP_WRITE_READ: begin
          axi_write_read(argument[11:0], data[31:0], response, value, read_response);
          if (response !== data[101:100]) fail($sformatf("write to %03h answered %0d, expected %0d", argument[11:0], response, data[101:100]));
          if (read_response !== data[97:96] || (value & data[95:64]) !== data[63:32]) begin
            fail($sformatf("read of %03h started with a write gave %08h answered %0d, expected %08h answered %0d",
                           argument[11:0], value & data[95:64], read_response, data[63:32], data[97:96]));
          end
        end

        OP_OVERLAP: begin
          axi_overlap(argument[11:0], data[139:128], data[31:0], data[144], int'(data[151:148]), response, value, read_response);
          if (response !== data[141:140]) begin
            fail($sformatf("write to %03h beside a read answered %0d, expected %0d", data[139:128], response, data[141:140]));
          end
          if (read_response !== data[97:96] || (value & data[95:64]) !== data[63:32]) begin
            fail($sformatf("read of %03h beside a write gave %08h answered %0d, expected %08h answered %0d",
                           argument[11:0], value & data[95:64], read_response, data[63:32], data[97:96]));
          end
        end

        OP_WAIT: begin
          repeat (count) drive_point();
        end

        OP_SYNC: begin
          waited = 0;
          while ((offered < released || offering) && waited < count) begin
            drive_point();
            waited++;
          end
          if (offered < released || offering) fail($sformatf("%0d events not accepted in %0d cycles", released - accepted_count, count));
        end

        OP_DRAIN: begin
          waited = 0;
          while (!drained(int'(argument)) && waited < count) begin
            drive_point();
            waited++;
          end
          if (!drained(int'(argument))) fail($sformatf("match beat %0d not seen in %0d cycles", match_index, count));
        end

        OP_POLL: begin
          waited = 0;
          forever begin
            axi_read(argument[11:0], value, response, snapshot);
            if (response !== 2'b00) fail($sformatf("poll of %03h answered %0d", argument[11:0], response));
            if ((value & data[127:96]) != 0 && snapshot >= stall_from) begin
              fail($sformatf("event ready high in cycle %0d while status %08h shows a stall since cycle %0d", snapshot, value, stall_from));
            end
            if ((value & data[95:64]) === data[31:0] || response !== 2'b00) break;
            waited++;
            if (waited >= count) begin
              fail($sformatf("%03h reads %08h, still not %08h under mask %08h", argument[11:0], value, data[31:0], data[95:64]));
              break;
            end
          end
        end

        OP_READY: begin
          ready_pattern = data[15:0];
        end

        OP_CORE_RESET: begin
          if (!argument[FLAG_KEEP_OFFERING]) flush_request = 1;
          while (cycle % 2 != 1) drive_point();
          rst_n = 0;
          core_reset_low_cycle = cycle;
          clear_watch = 0;
          repeat (count) drive_point();
          rst_n = 1;
          core_reset_low_cycle = cycle;
          core_reset_release_cycle = cycle;
          clear_watch = 1;
          reference_seen(AFTER_CORE_RELEASE);
        end

        OP_CONFIG_RESET: begin
          cfg_drive_point();
          s_axil_aresetn = 0;
          config_reset_low = 1;
          config_reset_low_cycle = cycle;
          reference_seen(AFTER_CONFIG_RESET);
          repeat (count) cfg_drive_point();
          s_axil_aresetn = 1;
          config_reset_low = 0;
          axi_immediate = 1;
        end

        OP_MARK: begin
          if (argument == 0) $display("FIGURE window_start_ns %0.3f", $realtime);
          else $display("FIGURE window_end_ns %0.3f", $realtime);
        end

        OP_OFFER_WAIT: begin
          waited = 0;
          while (m_axis_match_tvalid !== 1'b1 && waited < count) begin
            drive_point();
            waited++;
          end
          if (m_axis_match_tvalid !== 1'b1) fail("no match beat offered");
        end

        OP_PROBE: begin
          if (argument != AFTER_WRITE && argument != AFTER_CORE_RELEASE) fail($sformatf("probe after reference %0d", argument));
          arm_anchor(1, int'(argument), count);
          probe_beat = data;
        end

        OP_STALL_FROM: begin
          stall_from = cycle;
        end

        OP_WAIT_READY: begin
          // Check that the AXI4-Lite ready outputs stay low through the clear sequence that the write starts
          while (s_axis_evt_tready !== 1'b1 && cycle < write_accept_cycle + int'(argument)) begin
            if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
              fail($sformatf("AXI4-Lite ready high %0d cycles after the write that raised CTRL.ENABLE, in the clear sequence",
                             cycle - write_accept_cycle));
            end
            drive_point();
          end
          if (s_axis_evt_tready !== 1'b1) begin
            fail($sformatf("event ready still low %0d cycles after the write", cycle - write_accept_cycle));
          end else if (cycle - write_accept_cycle < count) begin
            fail($sformatf("event ready rose %0d cycles after the write, before the clear sequence ended", cycle - write_accept_cycle));
          end else begin
            $display("Clear sequence after enable: event ready rose %0d cycles after the write", cycle - write_accept_cycle);
          end
        end

        OP_REPORT: begin
          if (argument == 0) begin
            if (window_first_cycle < 0 || window_last_cycle <= window_first_cycle) begin
              fail("steady window not seen");
            end else begin
              $display("FIGURE cycles_per_event %0.3f",
                       real'(window_last_cycle - window_first_cycle) / real'(window_last_count - window_first_count));
              $display("FIGURE window_start_ns %0.3f", window_first_ns);
              $display("FIGURE window_end_ns %0.3f", window_last_ns);
            end
          end else begin
            if (latency_count == 0) fail("no latency measured");
            $display("FIGURE latency_cycles %0d", latency_max);
          end
        end

        OP_NOTE: begin
          $display("Cycle %0d: %s", cycle, string'(data));
        end

        OP_END: begin
          waited = 0;
          while (!drained(expected_count) && waited < count) begin
            drive_point();
            waited++;
          end
          if (!drained(expected_count)) fail($sformatf("match beat %0d of %0d not seen at the end", match_index, expected_count));
          repeat (64) drive_point();
          if (m_axis_match_tvalid !== 1'b0) fail("a match beat is still offered at the end");
          if (anchor_armed) fail("an anchored beat was never offered");
          if (probes_refused > 0 || anchored_offered > 0) begin
            $display("%0d probe beats refused, %0d held beats offered at their anchors", probes_refused, anchored_offered);
          end
          finish_run();
          break;
        end

        default: begin
          fail($sformatf("unknown command %02h at %0d", op, pc));
          finish_run();
          break;
        end

      endcase
      if (pc % 500 == 0) $display("Command %0d of %0d, cycle %0d, %0d matches checked", pc, command_count, cycle, matches_seen);
    end
    if (!finished) begin
      fail("command file has no end");
      finish_run();
    end
  end

endmodule
