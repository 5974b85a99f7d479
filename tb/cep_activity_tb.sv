// Bank enable trace and power window

`timescale 1ns/1ps

module cep_activity_tb;

  cep_tb bench ();

  // Bank enables, bank 4*(node-1)+slot
  wire [11:0] bank_enable;
`ifdef NETLIST
  assign bank_enable[0] = bench.dut.\u_node1.u_bank0.u_ram .ce_in;
  assign bank_enable[1] = bench.dut.\u_node1.u_bank1.u_ram .ce_in;
  assign bank_enable[2] = bench.dut.\u_node1.u_bank2.u_ram .ce_in;
  assign bank_enable[3] = bench.dut.\u_node1.u_bank3.u_ram .ce_in;
  assign bank_enable[4] = bench.dut.\u_node2.u_bank0.u_ram .ce_in;
  assign bank_enable[5] = bench.dut.\u_node2.u_bank1.u_ram .ce_in;
  assign bank_enable[6] = bench.dut.\u_node2.u_bank2.u_ram .ce_in;
  assign bank_enable[7] = bench.dut.\u_node2.u_bank3.u_ram .ce_in;
  assign bank_enable[8] = bench.dut.\u_node3.u_bank0.u_ram .ce_in;
  assign bank_enable[9] = bench.dut.\u_node3.u_bank1.u_ram .ce_in;
  assign bank_enable[10] = bench.dut.\u_node3.u_bank2.u_ram .ce_in;
  assign bank_enable[11] = bench.dut.\u_node3.u_bank3.u_ram .ce_in;
`else
  assign bank_enable[0] = bench.dut.u_node1.u_bank0.u_ram.ce_in;
  assign bank_enable[1] = bench.dut.u_node1.u_bank1.u_ram.ce_in;
  assign bank_enable[2] = bench.dut.u_node1.u_bank2.u_ram.ce_in;
  assign bank_enable[3] = bench.dut.u_node1.u_bank3.u_ram.ce_in;
  assign bank_enable[4] = bench.dut.u_node2.u_bank0.u_ram.ce_in;
  assign bank_enable[5] = bench.dut.u_node2.u_bank1.u_ram.ce_in;
  assign bank_enable[6] = bench.dut.u_node2.u_bank2.u_ram.ce_in;
  assign bank_enable[7] = bench.dut.u_node2.u_bank3.u_ram.ce_in;
  assign bank_enable[8] = bench.dut.u_node3.u_bank0.u_ram.ce_in;
  assign bank_enable[9] = bench.dut.u_node3.u_bank1.u_ram.ce_in;
  assign bank_enable[10] = bench.dut.u_node3.u_bank2.u_ram.ce_in;
  assign bank_enable[11] = bench.dut.u_node3.u_bank3.u_ram.ce_in;
`endif

  // Open the trace
  string trace_name;
  integer trace_file;
  bit tracing;
  initial begin
    trace_file = 0;
    tracing = 0;
    if ($value$plusargs("enable_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) $fatal(1, "cannot open the enable trace %s", trace_name);
    end
  end

  // Start at the release of the core reset, since state before it is not defined
  always @(posedge bench.rst_n) begin
    if (!tracing && trace_file != 0) begin
      tracing = 1;
      $display("Enable trace starts at %0.3f ns", $realtime);
    end
  end

  // Record the enables in the middle of each core cycle
  always @(negedge bench.clk) begin
    if (tracing) $fwrite(trace_file, "%0.3f %03h\n", $realtime, bank_enable);
  end

  // End the run at the close of the power window
  // The activity is written from the window's start to the end of the run, so the run stops here.
  real stop_ns;
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("Power window closed at %0.3f ns", $realtime);
      $finish;
    end
  end

  // Close the trace
  final begin
    if (trace_file != 0) $fclose(trace_file);
  end

endmodule
