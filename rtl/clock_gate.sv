// ============================================================================
// clock_gate.sv    Latch-based clock gate with test enable
// ============================================================================

module clock_gate #(
    parameter int TERMS = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [TERMS-1:0] enable,
    input  logic             test_mode,
    output logic             gated_clk
);

    logic gate;

    // Open during reset, so flops behind the gate see their reset whatever
    // the enable logic does before it has been cleared. The enable terms are
    // ORed here, inside the gate's own module, so that a term driven from an
    // input port late in the cycle passes this OR alone.
    assign gate = (|enable) || !rst_n;

    sky130_fd_sc_hd__sdlclkp_4 u_cell (
        .CLK  (clk),
        .GATE (gate),
        .SCE  (test_mode),
        .GCLK (gated_clk)
    );

endmodule
