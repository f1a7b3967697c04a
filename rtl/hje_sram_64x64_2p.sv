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

    fakeregfile_64x64 u_ram (
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
