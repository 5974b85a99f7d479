// Scan shift test

`timescale 1ns/1ps

module cep_scan_tb;

  localparam int CHAINS = 8;
  localparam int HISTORY = 8192;
  localparam int EXTRA_SHIFTS = 256;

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

  // Chain lengths and inversions from the layout
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;

  // Shift state
  bit sent [CHAINS][HISTORY];
  logic [31:0] lfsr [CHAINS];
  int shifts;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int errors;

  // Generate scan clock at 100 MHz
  initial begin
    test_clk = 0;
    forever #5 test_clk = ~test_clk;
  end

  // Step a chain's pattern
  function automatic logic [31:0] lfsr_next(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    errors = 0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int given_length;
      int given_inversions;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", i), given_length) ||
          !$value$plusargs($sformatf("chain%0d_inversions=%%d", i), given_inversions)) begin
        $display("ERROR: length or inversions of chain %0d not given", i);
        $display("SCAN FAIL");
        $finish;
      end
      length[i] = given_length;
      inversions[i] = given_inversions;
      if (length[i] < 1 || length[i] + EXTRA_SHIFTS > HISTORY) begin
        $display("ERROR: chain %0d length %0d is outside 1 to %0d", i, length[i], HISTORY - EXTRA_SHIFTS);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[i] > longest) longest = length[i];
      lfsr[i] = 32'h1234_5678 * (i + 1) + 32'h9E37_79B9;
      checked[i] = 0;
      mismatches[i] = 0;
    end

    // Hold the functional inputs at rest and select shift
    clk = 0;
    rst_n = 0;
    cfg_phase = 0;
    s_axis_evt_tdata = '0;
    s_axis_evt_tvalid = 0;
    m_axis_match_tready = 0;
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
    test_mode = 1;
    scan_en = 1;
    $display("Shifting %0d cycles through %0d chains, longest %0d flops", longest + EXTRA_SHIFTS, CHAINS, longest);

    // Drive the first bits before the first rising edge
    for (int i = 0; i < CHAINS; i++) begin
      sent[i][0] = lfsr[i][0];
      scan_in[i] = lfsr[i][0];
    end

    // Check each output against the bit sent one chain length earlier, then send the next
    for (shifts = 1; shifts <= longest + EXTRA_SHIFTS; shifts++) begin
      @(negedge test_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (shifts >= length[i]) begin
          logic expected;
          expected = sent[i][shifts - length[i]] ^ inversions[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (mismatches[i] <= 3) begin
              $display("ERROR: scan_out[%0d] is %b after %0d shifts, expected %b", i, scan_out[i], shifts, expected);
            end
          end
        end
        lfsr[i] = lfsr_next(lfsr[i]);
        sent[i][shifts] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
      end
      if (shifts % 500 == 0) $display("Shift %0d of %0d", shifts, longest + EXTRA_SHIFTS);
    end

    // Report each chain
    for (int i = 0; i < CHAINS; i++) begin
      $display("Chain %0d: %0d flops, %0d inversions, %0d bits checked, %0d mismatches",
               i, length[i], inversions[i], checked[i], mismatches[i]);
      errors += mismatches[i];
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
