// ------------------------------------------------------------------
// hje_sensor_stim.sv
// Stimulus and pin watch of the sensor simulation model
// ------------------------------------------------------------------

package hje_sensor_stim;

    // ==============================================================
    // Stimulus
    // ==============================================================

    // Droop alarm input, ORed with CTRL bit 0
    logic        droop_in     = 1'b0;

    // Supply code, 1 mV a step (700 mV)
    logic [15:0] voltage_code = 16'd700;

    // Temperature code, 0.125 C a step from -40 C (25 C)
    logic [15:0] temp_code    = 16'd520;

    // ==============================================================
    // Bench view of the control port
    // ==============================================================

    // Set once the reset pins have first fallen
    bit          watch_on            = 1'b0;

    // ctl_rst_n, and the number of its falls
    logic        control_reset_n     = 1'b0;
    int unsigned control_reset_falls = 0;

    // SENSOR requests that the slave has taken, counted before the
    // control clock edge that takes them
    int unsigned requests_taken      = 0;

    // ==============================================================
    // Pin watch record
    // ==============================================================

    logic        select_pin;
    int unsigned early_accesses      = 0;
    int unsigned edges               = 0;
    int unsigned edges_in_reset      = 0;
    int unsigned accesses            = 0;
    int unsigned faults              = 0;
    string       last_fault          = "";

endpackage
