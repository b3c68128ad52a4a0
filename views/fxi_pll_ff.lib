library (fxi_pll_ff) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  voltage_map (VDDA, 0.77);
  voltage_map (VSSA, 0);

  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_max_transition : 0.320;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;

  /* datasheet figures, in ns, for constraints to cite */
  define (pll_output_latency, pin, float);
  define (pll_phase_offset, pin, float);
  define (pll_period_jitter, pin, float);

  lu_table_template (fxi_pll_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.005, 0.05, 0.2");
    index_2 ("0.005, 0.0115, 0.046, 0.092, 0.184");
  }
  lu_table_template (fxi_pll_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.005, 0.0115, 0.046, 0.092, 0.184");
  }

  type (fxi_pll_DIV) {
    base_type : array;
    data_type : bit;
    bit_width : 5;
    bit_from : 4;
    bit_to : 0;
    downto : true;
  }

  cell (fxi_pll) {
    area : 900;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* The 3.0 mA VDDA draw is given to power and IR analysis as macro power,
       so it is left out here to avoid counting it twice. */
    cell_leakage_power : 0;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
      direction : inout;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
      direction : inout;
    }

    pin (REF_CLK) {
      direction : input;
      clock : true;
      capacitance : 0.002;
      max_transition : 0.080;
      min_pulse_width_high : 2.0;
      min_pulse_width_low : 2.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* Static divider, so no arcs. */
    bus (DIV) {
      bus_type : fxi_pll_DIV;
      direction : input;
      capacitance : 0.001;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* Lock detector output, launched by a rising REF_CLK edge through the
       arc below. Its loads are synchronizers only. */
    pin (LOCK) {
      direction : output;
      max_capacitance : 0.020;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REF_CLK";
        timing_type : rising_edge;
        cell_rise (fxi_pll_delay) {
          values ( \
            "0.0850, 0.0884, 0.1037, 0.1241, 0.1649", \
            "0.0850, 0.0884, 0.1037, 0.1241, 0.1649", \
            "0.0850, 0.0884, 0.1037, 0.1241, 0.1649" );
        }
        cell_fall (fxi_pll_delay) {
          values ( \
            "0.0850, 0.0884, 0.1037, 0.1241, 0.1649", \
            "0.0850, 0.0884, 0.1037, 0.1241, 0.1649", \
            "0.0850, 0.0884, 0.1037, 0.1241, 0.1649" );
        }
        rise_transition (fxi_pll_slew) {
          values ("0.0119, 0.0177, 0.0484, 0.0894, 0.1714");
        }
        fall_transition (fxi_pll_slew) {
          values ("0.0119, 0.0177, 0.0484, 0.0894, 0.1714");
        }
      }
    }

    /* Output latency 0.033 ns from REF_CLK, period jitter 0.010 ns peak. */
    pin (CLK_CORE) {
      direction : output;
      max_capacitance : 0.120;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      pll_output_latency : 0.033;
      pll_period_jitter : 0.010;
      timing () {
        related_pin : "REF_CLK";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise (fxi_pll_delay) {
          values ( \
            "0.0330, 0.0346, 0.0428, 0.0539, 0.0760", \
            "0.0330, 0.0346, 0.0428, 0.0539, 0.0760", \
            "0.0330, 0.0346, 0.0428, 0.0539, 0.0760" );
        }
        cell_fall (fxi_pll_delay) {
          values ( \
            "0.0330, 0.0346, 0.0428, 0.0539, 0.0760", \
            "0.0330, 0.0346, 0.0428, 0.0539, 0.0760", \
            "0.0330, 0.0346, 0.0428, 0.0539, 0.0760" );
        }
        rise_transition (fxi_pll_slew) {
          values ("0.0075, 0.0111, 0.0305, 0.0563, 0.1079");
        }
        fall_transition (fxi_pll_slew) {
          values ("0.0075, 0.0111, 0.0305, 0.0563, 0.1079");
        }
      }
    }

    /* A quarter of the output period after CLK_CORE (0.23525 ns at DIV = 10), at every corner. */
    pin (CLK_FWD) {
      direction : output;
      max_capacitance : 0.120;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      pll_output_latency : 0.26825;
      pll_phase_offset : 0.23525;
      pll_period_jitter : 0.010;
      timing () {
        related_pin : "REF_CLK";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise (fxi_pll_delay) {
          values ( \
            "0.2682, 0.2698, 0.2781, 0.2891, 0.3112", \
            "0.2682, 0.2698, 0.2781, 0.2891, 0.3112", \
            "0.2682, 0.2698, 0.2781, 0.2891, 0.3112" );
        }
        cell_fall (fxi_pll_delay) {
          values ( \
            "0.2682, 0.2698, 0.2781, 0.2891, 0.3112", \
            "0.2682, 0.2698, 0.2781, 0.2891, 0.3112", \
            "0.2682, 0.2698, 0.2781, 0.2891, 0.3112" );
        }
        rise_transition (fxi_pll_slew) {
          values ("0.0075, 0.0111, 0.0305, 0.0563, 0.1079");
        }
        fall_transition (fxi_pll_slew) {
          values ("0.0075, 0.0111, 0.0305, 0.0563, 0.1079");
        }
      }
    }
  }
}
