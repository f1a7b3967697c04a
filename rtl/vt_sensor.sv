// ------------------------------------------------------------------
// vt_sensor.sv
// Port stub of the voltage and temperature sensor
// ------------------------------------------------------------------

// The sensor is a hard macro with its own abstract and timing view.
// verilator lint_off UNDRIVEN
// verilator lint_off UNUSEDSIGNAL
module vt_sensor (
    input  logic        clk,
    input  logic        sel,
    input  logic        we,
    input  logic [3:0]  addr,
    input  logic [15:0] wdata,
    output logic [15:0] rdata,
    output logic        droop
);

endmodule
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNDRIVEN
