library(fakeram_tiny) {
    time_unit : "1ns";
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    power_lut_template(tiny_energy) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
cell(fakeram_tiny) {
    memory() {
        type : ram;
    }
    pin(clk) {
        direction : input;
        clock : true;
        internal_power() {
            rise_power(tiny_energy) {
                index_1 ("0.009, 0.227");
                values ("1.0, 1.0")
            }
            fall_power(tiny_energy) {
                index_1 ("0.009, 0.227");
                values ("1.0, 1.0")
            }
        }
    }
    pin(ce_in) {
        direction : input;
    }
    pin(rd_out) {
        direction : output;
    }
    cell_leakage_power : 100.0;
}
}
