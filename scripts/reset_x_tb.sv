// Four-state run of the RTL top from power-up: control outputs must be known after reset and after each reset alone.
`timescale 1ns/1ps
module reset_x_tb;

  // CLOCKS AND RESETS
  logic       clk_a = 1'b0;
  logic       clk_b = 1'b0;
  logic       hclk = 1'b0;
  logic [7:0] rx_clk = '0;
  logic       core_rst_n = 1'b0;
  logic       hresetn = 1'b0;
  logic [7:0] rx_rst_n = '0;
  logic       clk_sel = 1'b0;

  always #0.4715 clk_a = !clk_a;
  always #0.625 clk_b = !clk_b;
  always #2.0 hclk = !hclk;
  for (genvar k = 0; k < 8; k++) begin : g_rx_clock
    initial begin
      #(0.41 * k);
      forever #3.3335 rx_clk[k] = !rx_clk[k];
    end
  end

  // OUTPUTS
  // Data buses (m_axis_tdata, hrdata) are free while their valid or ready is low and are not checked.
  logic        m_axis_aclk;
  logic [95:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [3:0]  m_axis_tuser;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [19:0] scan_out;

  lsched_top dut (
    .cam0_data ('0), .cam0_fv (1'b0), .cam0_lv (1'b0),
    .cam1_data ('0), .cam1_fv (1'b0), .cam1_lv (1'b0),
    .cam2_data ('0), .cam2_fv (1'b0), .cam2_lv (1'b0),
    .cam3_data ('0), .cam3_fv (1'b0), .cam3_lv (1'b0),
    .cam4_data ('0), .cam4_fv (1'b0), .cam4_lv (1'b0),
    .cam5_data ('0), .cam5_fv (1'b0), .cam5_lv (1'b0),
    .cam6_data ('0), .cam6_fv (1'b0), .cam6_lv (1'b0),
    .cam7_data ('0), .cam7_fv (1'b0), .cam7_lv (1'b0),
    .rx_clk0 (rx_clk[0]), .rx_clk1 (rx_clk[1]), .rx_clk2 (rx_clk[2]), .rx_clk3 (rx_clk[3]),
    .rx_clk4 (rx_clk[4]), .rx_clk5 (rx_clk[5]), .rx_clk6 (rx_clk[6]), .rx_clk7 (rx_clk[7]),
    .rx_rst_n0 (rx_rst_n[0]), .rx_rst_n1 (rx_rst_n[1]), .rx_rst_n2 (rx_rst_n[2]), .rx_rst_n3 (rx_rst_n[3]),
    .rx_rst_n4 (rx_rst_n[4]), .rx_rst_n5 (rx_rst_n[5]), .rx_rst_n6 (rx_rst_n[6]), .rx_rst_n7 (rx_rst_n[7]),
    .m_axis_aclk (m_axis_aclk), .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0), .m_axis_tlast (m_axis_tlast), .m_axis_tuser (m_axis_tuser),
    .hclk (hclk), .hresetn (hresetn), .hsel (1'b0), .haddr ('0), .htrans (2'b00), .hwrite (1'b0),
    .hsize (3'd2), .hready (1'b1), .hwdata ('0), .hrdata (hrdata), .hreadyout (hreadyout),
    .hresp (hresp), .irq (irq),
    .clk_a (clk_a), .clk_b (clk_b), .clk_sel (clk_sel), .core_rst_n (core_rst_n),
    .scan_clk (1'b0), .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // X CHECK
  // Sampled every 100 ps while checking is on; m_axis_aclk is sampled as a level too.
  logic checking = 1'b0;
  string phase = "power-up";
  int unknown = 0;
  int samples = 0;
  int core_edges = 0;
  logic [30:0] control;
  assign control = {m_axis_aclk, m_axis_tvalid, m_axis_tlast, m_axis_tuser, hreadyout, hresp, irq, scan_out};

  always #0.1 begin
    if (checking) begin
      samples++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("RESET-X unknown at %0.1f ns after %s: aclk %b tvalid %b tlast %b tuser %b hreadyout %b hresp %b irq %b scan_out %b",
            $realtime, phase, m_axis_aclk, m_axis_tvalid, m_axis_tlast, m_axis_tuser, hreadyout, hresp, irq, scan_out);
        end
      end
    end
  end

  // clk_core must run through every phase, or a known but stopped clock would pass.
  always @(posedge m_axis_aclk) begin
    if (checking) begin
      core_edges++;
    end
  end

  // A reset is held for exactly its minimum of 100 ns, and the outputs are checked from 1 us after it
  // rises, once the context SRAM's initialization (64 cycles) and the reset pipelines are done.
  task automatic settle_and_check(input string name);
    phase = name;
    #1000;
    checking = 1'b1;
    #1000;
  endtask

  initial begin
    #100;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_rst_n = '1;
    settle_and_check("all resets");

    core_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    settle_and_check("core_rst_n alone");

    hresetn = 1'b0;
    #100;
    hresetn = 1'b1;
    settle_and_check("hresetn alone");

    for (int k = 0; k < 8; k++) begin
      rx_rst_n[k] = 1'b0;
      #100;
      rx_rst_n[k] = 1'b1;
      settle_and_check($sformatf("rx_rst_n%0d alone", k));
    end

    clk_sel = 1'b1;
    settle_and_check("the switch to clk_b");
    core_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    settle_and_check("core_rst_n alone on clk_b");

    if (samples == 0) begin
      $error("RESET-X no sample was checked");
    end else if (core_edges < 10000) begin
      $error("RESET-X clk_core gave %0d edges at m_axis_aclk while checked", core_edges);
    end else if (unknown != 0) begin
      $error("RESET-X %0d of %0d samples had an unknown control output", unknown, samples);
    end else begin
      $display("RESET-X PASS: %0d samples and %0d clk_core edges, every control output known", samples, core_edges);
    end
    $finish;
  end

endmodule
