// ------------------------------------------------------------------
// hje_clock_divider.sv
// Control clock divider with reset hold and phase output
// ------------------------------------------------------------------

module hje_clock_divider (
    input  logic clk,
    input  logic rst_n,
    input  logic ctl_rst_n,
    output logic ctl_clk,
    output logic ctl_phase,
    output logic ctl_falling
);

    logic hold_arst_n;
    logic run;
    logic running;
    logic divided;

    // Hold while both reset pins are low
    assign hold_arst_n = rst_n | ctl_rst_n;

    hje_reset_sync u_hold_sync (
        .clk    (clk),
        .arst_n (hold_arst_n),
        .rst_n  (run)
    );

    // Divide by two
    // The divider starts one cycle after the hold releases, so that
    // ctl_phase can be high in the cycle before the first rising edge.
    // ctl_falling duplicates the divider register for data use, which
    // keeps logic loads off the clock source net.
    always_ff @(posedge clk) begin
        if (!run) begin
            running     <= 1'b0;
            divided     <= 1'b0;
            ctl_phase   <= 1'b0;
            ctl_falling <= 1'b0;
        end else if (!running) begin
            running     <= 1'b1;
            ctl_phase   <= 1'b1;
            ctl_falling <= 1'b0;
        end else begin
            divided     <= ~divided;
            ctl_phase   <= divided;
            ctl_falling <= ~divided;
        end
    end

    // Clock root for ctl_clk
    BUFx4_ASAP7_75t_R u_buf (
        .A (divided),
        .Y (ctl_clk)
    );

endmodule
