// ============================================================================
// tae_clock_divider.v : AXI clock, core_clk gated on every second cycle
// ============================================================================

module tae_clock_divider (
    input  wire core_clk,
    input  wire core_rst_n,
    input  wire axi_rst_n,
    input  wire test_mode,
    output wire axi_clk
);

    wire clear_n;
    wire pass_n;

    // Divider clear
    // The register is set only while both resets are asserted, which closes
    // the gate: axi_clk then rests low. Either domain can be reset alone
    // without stopping axi_clk or axi_clk_out.
    OR2x2_ASAP7_75t_R u_clear_or (
        .A (core_rst_n),
        .B (axi_rst_n),
        .Y (clear_n)
    );

    // Divide-by-2 register
    // QN is the gate's enable: it toggles on every core_clk edge, so the gate
    // passes every second edge.
    DFFASRHQNx1_ASAP7_75t_R u_divide_reg (
        .CLK    (core_clk),
        .D      (pass_n),
        .RESETN (1'b1),
        .SETN   (clear_n),
        .QN     (pass_n)
    );

    // Clock gate
    // axi_clk is core_clk through one gate rather than the register's output,
    // because the register and a mux shrank more at FF than the trunk does and
    // put the AXI registers 33.1 ps early there (flat timing, run B02). The
    // generated clock is defined on GCLK. In test mode the test enable holds
    // the gate open, so the AXI domain runs on core_clk through the same cell.
    ICGx4_ASAP7_75t_R u_divide_gate (
        .CLK  (core_clk),
        .ENA  (pass_n),
        .SE   (test_mode),
        .GCLK (axi_clk)
    );

endmodule
