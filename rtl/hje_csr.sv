// ------------------------------------------------------------------
// hje_csr.sv
// Control and status registers with the sensor window
// ------------------------------------------------------------------

module hje_csr (
    input  logic        clk,
    input  logic        rst_n,

    // Register access
    input  logic        write_enable,
    input  logic [9:0]  write_address,
    input  logic [15:0] write_data,
    input  logic        write_byte_enable,
    input  logic        read_enable,
    input  logic [9:0]  read_address,
    output logic        read_done,
    output logic [31:0] read_data,
    output logic        write_unmapped,
    output logic        read_unmapped,

    // Counters and status on the core clock
    input  logic [31:0] build_tuple_count,
    input  logic [31:0] probe_tuple_count,
    input  logic [31:0] match_count,
    input  logic [31:0] drop_count,
    input  logic [31:0] hop_count,
    input  logic [31:0] side_count,
    input  logic [31:0] droop_cycle_count,
    input  logic        status_alarm,
    input  logic        status_ready,
    output logic        stat_clear,

    // Sensor
    output logic        sensor_sel,
    output logic        sensor_we,
    output logic [3:0]  sensor_addr,
    output logic [15:0] sensor_wdata,
    input  logic [15:0] sensor_rdata
);

    // ------------------------------------------------------------------
    // Register map, word addresses
    // ------------------------------------------------------------------
    localparam logic [9:0]  ADDRESS_ID           = 10'h000;
    localparam logic [9:0]  ADDRESS_STATUS       = 10'h001;
    localparam logic [9:0]  ADDRESS_STAT_CLEAR   = 10'h002;
    localparam logic [9:0]  ADDRESS_BUILD_TUPLES = 10'h004;
    localparam logic [9:0]  ADDRESS_PROBE_TUPLES = 10'h005;
    localparam logic [9:0]  ADDRESS_MATCHES      = 10'h006;
    localparam logic [9:0]  ADDRESS_DROPS        = 10'h007;
    localparam logic [9:0]  ADDRESS_HOPS         = 10'h008;
    localparam logic [9:0]  ADDRESS_SIDES        = 10'h009;
    localparam logic [9:0]  ADDRESS_DROOP_CYCLES = 10'h00A;
    localparam logic [5:0]  ADDRESS_SENSOR       = 6'h04;

    localparam logic [31:0] ID = 32'h484A_4501;

    logic        write_sensor;
    logic        read_sensor;
    logic        sensor_done;
    logic [31:0] register_data;

    // Mapped words
    function automatic logic mapped(input logic [9:0] address);
        case (address)
            ADDRESS_ID, ADDRESS_STATUS, ADDRESS_STAT_CLEAR: return 1'b1;
            ADDRESS_BUILD_TUPLES, ADDRESS_PROBE_TUPLES:     return 1'b1;
            ADDRESS_MATCHES, ADDRESS_DROPS, ADDRESS_HOPS:   return 1'b1;
            ADDRESS_SIDES, ADDRESS_DROOP_CYCLES:            return 1'b1;
            default:                                        return address[9:4] == ADDRESS_SENSOR;
        endcase
    endfunction

    // Address decode
    assign write_unmapped = !mapped(write_address);
    assign read_unmapped  = !mapped(read_address);
    assign write_sensor = write_enable && write_address[9:4] == ADDRESS_SENSOR;
    assign read_sensor  = read_enable && read_address[9:4] == ADDRESS_SENSOR;

    // Counter clear pulse
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_clear <= 1'b0;
        end else begin
            stat_clear <= write_enable && write_address == ADDRESS_STAT_CLEAR && write_byte_enable && write_data[0];
        end
    end

    // Sensor window
    // A sensor write ignores the byte strobes.
    hje_sensor_if u_sensor_if (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (write_sensor || read_sensor),
        .write        (write_sensor),
        .address      (write_sensor ? write_address[3:0] : read_address[3:0]),
        .data         (write_data),
        .done         (sensor_done),
        .sensor_sel   (sensor_sel),
        .sensor_we    (sensor_we),
        .sensor_addr  (sensor_addr),
        .sensor_wdata (sensor_wdata)
    );

    // Read data
    always_comb begin
        case (read_address)
            ADDRESS_ID:           register_data = ID;
            ADDRESS_STATUS:       register_data = {30'd0, status_ready, status_alarm};
            ADDRESS_BUILD_TUPLES: register_data = build_tuple_count;
            ADDRESS_PROBE_TUPLES: register_data = probe_tuple_count;
            ADDRESS_MATCHES:      register_data = match_count;
            ADDRESS_DROPS:        register_data = drop_count;
            ADDRESS_HOPS:         register_data = hop_count;
            ADDRESS_SIDES:        register_data = side_count;
            ADDRESS_DROOP_CYCLES: register_data = droop_cycle_count;
            default:              register_data = 32'd0;
        endcase
    end

    assign read_done = read_enable && !read_sensor || sensor_done;
    assign read_data = sensor_done ? {16'd0, sensor_rdata} : register_data;

endmodule
