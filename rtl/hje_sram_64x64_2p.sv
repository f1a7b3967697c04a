// ------------------------------------------------------------------
// hje_sram_64x64_2p.sv
// Two-port 64x64 register file wrapper
// ------------------------------------------------------------------

module hje_sram_64x64_2p (
    input  logic        clk,
    input  logic        wen,
    input  logic [5:0]  waddr,
    input  logic [63:0] wdata,
    input  logic        ren,
    input  logic [5:0]  raddr,
    output logic [63:0] rdata
);

    logic wclk;
    logic rclk;

    // Each port is clocked only in the cycles in which it writes or
    // reads. The register file's view charges its clock energy on every
    // edge, which made the free-running clocks 72.7 of the dispatch's
    // 100.8 mW at sign-off.
    hje_clock_gate u_write_gate (
        .clk     (clk),
        .en      (wen),
        .test_en (1'b0),
        .gclk    (wclk)
    );

    hje_clock_gate u_read_gate (
        .clk     (clk),
        .en      (ren),
        .test_en (1'b0),
        .gclk    (rclk)
    );

    fakeregfile_64x64 u_ram (
        .wclk      (wclk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
