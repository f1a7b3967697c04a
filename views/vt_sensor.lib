/* ------------------------------------------------------------------
   vt_sensor.lib
   Typical timing view of the voltage and temperature sensor
   ------------------------------------------------------------------ */

/* Figures from the sensor datasheet: 180 ps setup, 40 ps hold and
   260 ps clock-to-output at every load up to the maximum capacitance. */

library (vt_sensor) {
  delay_model               : table_lookup;
  capacitive_load_unit (1, ff);
  current_unit              : "1mA";
  leakage_power_unit        : "1pW";
  pulling_resistance_unit   : "1kohm";
  time_unit                 : "1ps";
  voltage_unit              : "1V";
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);
  default_max_transition    : 320;
  default_fanout_load       : 1;
  default_output_pin_cap    : 0;
  input_threshold_pct_fall  : 50;
  input_threshold_pct_rise  : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  slew_derate_from_library  : 1;
  nom_process               : 1;
  nom_temperature           : 25;
  nom_voltage               : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process     : 1;
    temperature : 25;
    voltage     : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

  /* ----------------------------------------------------------------
     Templates and buses
     ---------------------------------------------------------------- */
  lu_table_template (load_template_7) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  type (bus4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from  : 3;
    bit_to    : 0;
    downto    : true;
  }
  type (bus16) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from  : 15;
    bit_to    : 0;
    downto    : true;
  }

  cell (vt_sensor) {
    area          : 720;
    dont_touch    : true;
    dont_use      : true;
    is_macro_cell : true;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type      : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type      : primary_ground;
    }

    /* --------------------------------------------------------------
       Register clock
       -------------------------------------------------------------- */
    pin (clk) {
      direction          : input;
      clock              : true;
      capacitance        : 1.20;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
    }

    /* --------------------------------------------------------------
       Register inputs
       -------------------------------------------------------------- */
    pin (sel) {
      direction          : input;
      capacitance        : 0.60;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin     : "clk";
        timing_type     : setup_rising;
        rise_constraint (scalar) { values ("180"); }
        fall_constraint (scalar) { values ("180"); }
      }
      timing () {
        related_pin     : "clk";
        timing_type     : hold_rising;
        rise_constraint (scalar) { values ("40"); }
        fall_constraint (scalar) { values ("40"); }
      }
    }
    pin (we) {
      direction          : input;
      capacitance        : 0.60;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin     : "clk";
        timing_type     : setup_rising;
        rise_constraint (scalar) { values ("180"); }
        fall_constraint (scalar) { values ("180"); }
      }
      timing () {
        related_pin     : "clk";
        timing_type     : hold_rising;
        rise_constraint (scalar) { values ("40"); }
        fall_constraint (scalar) { values ("40"); }
      }
    }
    bus (addr) {
      bus_type           : bus4;
      direction          : input;
      capacitance        : 0.60;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin     : "clk";
        timing_type     : setup_rising;
        rise_constraint (scalar) { values ("180"); }
        fall_constraint (scalar) { values ("180"); }
      }
      timing () {
        related_pin     : "clk";
        timing_type     : hold_rising;
        rise_constraint (scalar) { values ("40"); }
        fall_constraint (scalar) { values ("40"); }
      }
    }
    bus (wdata) {
      bus_type           : bus16;
      direction          : input;
      capacitance        : 0.60;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin     : "clk";
        timing_type     : setup_rising;
        rise_constraint (scalar) { values ("180"); }
        fall_constraint (scalar) { values ("180"); }
      }
      timing () {
        related_pin     : "clk";
        timing_type     : hold_rising;
        rise_constraint (scalar) { values ("40"); }
        fall_constraint (scalar) { values ("40"); }
      }
    }

    /* --------------------------------------------------------------
       Outputs
       -------------------------------------------------------------- */
    bus (rdata) {
      bus_type           : bus16;
      direction          : output;
      max_capacitance    : 46.08;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin     : "clk";
        timing_type     : rising_edge;
        timing_sense    : non_unate;
        cell_rise (load_template_7) {
          values ("260, 260, 260, 260, 260, 260, 260");
        }
        cell_fall (load_template_7) {
          values ("260, 260, 260, 260, 260, 260, 260");
        }
        rise_transition (load_template_7) {
          values ("12, 15, 20, 31, 52, 95, 180");
        }
        fall_transition (load_template_7) {
          values ("10, 13, 18, 27, 46, 84, 160");
        }
      }
    }
    /* The droop alarm is the comparator output ORed with CTRL bit 0,
       the forced alarm, which is written on clk. The arc below is that
       register's path and makes the pin a start point. The datasheet
       gives no figures for it, so it takes those of rdata. The
       comparator part is asynchronous and has no arc, so the top bounds
       the wire from this pin to its synchronizer instead. */
    pin (droop) {
      direction          : output;
      max_capacitance    : 46.08;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin     : "clk";
        timing_type     : rising_edge;
        timing_sense    : non_unate;
        cell_rise (load_template_7) {
          values ("260, 260, 260, 260, 260, 260, 260");
        }
        cell_fall (load_template_7) {
          values ("260, 260, 260, 260, 260, 260, 260");
        }
        rise_transition (load_template_7) {
          values ("12, 15, 20, 31, 52, 95, 180");
        }
        fall_transition (load_template_7) {
          values ("10, 13, 18, 27, 46, 84, 160");
        }
      }
    }
  }
}
