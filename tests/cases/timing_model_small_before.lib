/* ==========================================================================
 * timing_model_small_before.lib: small block model, first of a pair
 * ========================================================================== */

library (small_before) {
  delay_model          : table_lookup;
  time_unit            : "1ps";
  voltage_unit         : "1V";
  capacitive_load_unit (1,ff);

  lu_table_template(transition_1) {
    variable_1 : related_pin_transition;
    index_1("10, 80");
  }
  lu_table_template(transition_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10, 80");
    index_2("1, 20");
  }

  type (ring_out) {
    base_type  : array;
    data_type  : bit;
    bit_width  : 2;
    bit_from   : 1;
    bit_to     : 0;
  }

  cell (small) {

    /* Inputs */
    pin("clk") {
      direction   : input;
      clock       : true;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("80.0");
        }
        fall_constraint(scalar) {
          values("110.0");
        }
      }
    }
    pin("ring_clk") {
      direction   : input;
      clock       : true;
      capacitance : 1.5000;
    }
    pin("rst_n") {
      direction   : input;
      capacitance : 0.5000;
    }

    pin("warp_ready") {
      direction   : input;
      capacitance : 0.7000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(transition_1) {
          values("12.3, 20.0");
        }
        fall_constraint(transition_1) {
          values("14.0, 21.5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(transition_1) {
          values("25.5, 30.2");
        }
        fall_constraint(transition_1) {
          values("24.0, 29.0");
        }
      }
    }

    /* Early and late arc from clk */
    pin("rast_ready") {
      direction   : output;
      capacitance : 0.2100;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond    : "1'b1";
        cell_rise(transition_2) {
          values("480.5, 484.0", \
                 "486.0, 490.0");
        }
        cell_fall(transition_2) {
          values("482.25, 485.0", \
                 "488.0, 495.0");
        }
        rise_transition(transition_2) {
          values("8.0, 20.0", \
                 "10.0, 30.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(transition_2) {
          values("800.0, 812.0", \
                 "818.0, 830.69");
        }
        cell_fall(transition_2) {
          values("810.0, 814.0", \
                 "816.0, 820.0");
        }
      }
    }

    /* Outputs with one arc from each related pin */
    pin("warp_valid") {
      direction   : output;
      capacitance : 0.3000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(transition_2) {
          values("600.0, 650.0", \
                 "660.0, 700.25");
        }
        cell_fall(transition_2) {
          values("610.0, 640.0", \
                 "650.0, 690.0");
        }
      }
      timing() {
        related_pin  : "rst_n";
        timing_sense : positive_unate;
        timing_type  : combinational;
        cell_rise(scalar) {
          values("487.98");
        }
        cell_fall(scalar) {
          values("500.0");
        }
      }
    }

    pin("dep_retest_valid") {
      direction   : output;
      capacitance : 0.2500;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("520.0");
        }
        cell_fall(scalar) {
          values("530.0");
        }
      }
    }

    /* Two arcs of one kind at each bit */
    bus("ring_out") {
      bus_type  : ring_out;
      direction : output;
      pin("ring_out[0]") {
        direction   : output;
        capacitance : 0.4000;
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          cell_rise(transition_1) {
            values("300.0, 310.0");
          }
          cell_fall(scalar) {
            values("305.0");
          }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          cell_rise(transition_1) {
            values("600.0, 650.0");
          }
          cell_fall(scalar) {
            values("640.0");
          }
        }
      }
      pin("ring_out[1]") {
        direction   : output;
        capacitance : 0.4000;
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          cell_rise(transition_1) {
            values("300.0, 310.0");
          }
          cell_fall(scalar) {
            values("305.0");
          }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          cell_rise(transition_1) {
            values("600.0, 650.0");
          }
          cell_fall(scalar) {
            values("640.0");
          }
        }
      }
    }
  }
}
