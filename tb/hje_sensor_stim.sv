// ------------------------------------------------------------------
// hje_sensor_stim.sv
// Stimulus variables for the sensor simulation model
// ------------------------------------------------------------------

package hje_sensor_stim;

    // Droop alarm input, ORed with CTRL bit 0
    logic        droop_in     = 1'b0;

    // Supply code, 1 mV a step (700 mV)
    logic [15:0] voltage_code = 16'd700;

    // Temperature code, 0.125 C a step from -40 C (25 C)
    logic [15:0] temp_code    = 16'd520;

endpackage
