/* ==========================================================================
 * timing_model_small_after.lib: small block model, second of a pair
 * ========================================================================== */

library (small_after) {
  delay_model          : table_lookup;
  time_unit            : "1ns";
  voltage_unit         : "1V";
  capacitive_load_unit (1,pf);

  lu_table_template(transition_1) {
    variable_1 : related_pin_transition;
    index_1("0.01, 0.08");
  }
  lu_table_template(transition_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.01, 0.08");
    index_2("0.001, 0.02");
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
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("0.08");
        }
        fall_constraint(scalar) {
          values("0.11");
        }
      }
    }
    pin("ring_clk") {
      direction   : input;
      clock       : true;
      capacitance : 0.0015;
    }

    /* 0.0011 fF more */
    pin("rst_n") {
      direction   : input;
      capacitance : 0.0005011;
    }

    /* Exactly 0.001 fF and 0.1 ps more at setup, 0.1001 ps more at hold */
    pin("warp_ready") {
      direction   : input;
      capacitance : 0.000701;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(transition_1) {
          values("0.0124001, 0.02");
        }
        fall_constraint(transition_1) {
          values("0.014, 0.0215");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(transition_1) {
          values("0.0255, 0.0303");
        }
        fall_constraint(transition_1) {
          values("0.024, 0.029");
        }
      }
    }

    /* Early arc 0.11 ps slower, transition 5 ps slower */
    pin("rast_ready") {
      direction   : output;
      capacitance : 0.00021;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond    : "1'b1";
        cell_rise(transition_2) {
          values("0.48061, 0.48411", \
                 "0.48611, 0.49011");
        }
        cell_fall(transition_2) {
          values("0.48236, 0.48511", \
                 "0.48811, 0.49511");
        }
        rise_transition(transition_2) {
          values("0.013, 0.025", \
                 "0.015, 0.035");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(transition_2) {
          values("0.8, 0.812", \
                 "0.818, 0.83069");
        }
        cell_fall(transition_2) {
          values("0.81, 0.814", \
                 "0.816, 0.82");
        }
      }
    }

    /* Largest clk value 0.11 ps more, rst_n arc exactly 0.1 ps more */
    pin("warp_valid") {
      direction   : output;
      capacitance : 0.0003;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(transition_2) {
          values("0.6, 0.65", \
                 "0.66, 0.70036");
        }
        cell_fall(transition_2) {
          values("0.61, 0.64", \
                 "0.65, 0.69");
        }
      }
      timing() {
        related_pin  : "rst_n";
        timing_sense : positive_unate;
        timing_type  : combinational;
        cell_rise(scalar) {
          values("0.48808");
        }
        cell_fall(scalar) {
          values("0.5");
        }
      }
    }

    /* New arc from rst_n */
    pin("dep_retest_valid") {
      direction   : output;
      capacitance : 0.00025;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.52");
        }
        cell_fall(scalar) {
          values("0.53");
        }
      }
      timing() {
        related_pin  : "rst_n";
        timing_sense : positive_unate;
        timing_type  : combinational;
        cell_rise(scalar) {
          values("0.35");
        }
        cell_fall(scalar) {
          values("0.36");
        }
      }
    }

    /* First arc of bit 0 0.15 ps faster, second arc of bit 1 removed */
    bus("ring_out") {
      bus_type  : ring_out;
      direction : output;
      pin("ring_out[0]") {
        direction   : output;
        capacitance : 0.0004;
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          cell_rise(transition_1) {
            values("0.29985, 0.31");
          }
          cell_fall(scalar) {
            values("0.305");
          }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          cell_rise(transition_1) {
            values("0.6, 0.65");
          }
          cell_fall(scalar) {
            values("0.64");
          }
        }
      }
      pin("ring_out[1]") {
        direction   : output;
        capacitance : 0.0004;
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          cell_rise(transition_1) {
            values("0.3, 0.31");
          }
          cell_fall(scalar) {
            values("0.305");
          }
        }
      }
    }
  }
}
