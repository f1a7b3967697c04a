// ------------------------------------------------------------------
// hje_sensor_if.sv
// Register port driver for the voltage and temperature sensor
// ------------------------------------------------------------------

module hje_sensor_if (
    input  logic        clk,
    input  logic        rst_n,

    // Access from the CSR block
    input  logic        start,
    input  logic        write,
    input  logic [3:0]  address,
    input  logic [15:0] data,
    output logic        done,

    // Sensor pins
    output logic        sensor_sel,
    output logic        sensor_we,
    output logic [3:0]  sensor_addr,
    output logic [15:0] sensor_wdata
);

    logic selected;

    // The sensor takes the access on the edge after start and drives its
    // read data 260 ps later, so the data is captured one edge after that.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            selected <= 1'b0;
            done     <= 1'b0;
        end else begin
            selected <= start;
            done     <= selected & !sensor_we;
        end
    end

    // The clock stops while both reset pins are low, so the first clock
    // edge after power-up both resets selected and lets the sensor sample
    // it. The select is gated with rst_n, asserted asynchronously, to keep
    // that edge from taking an access with power-up values.
    assign sensor_sel = selected & rst_n;

    always_ff @(posedge clk) begin
        if (start) begin
            sensor_we    <= write;
            sensor_addr  <= address;
            sensor_wdata <= data;
        end
    end

endmodule
