library(fakeram_256x64) {
    time_unit : "1ns";
    leakage_power_unit : "1uW";
cell(fakeram_256x64) {
    area : 687.971;
    pin(clk) {
        direction : input;
        clock : true;
        internal_power(){
            rise_power(scalar) {
                values ("1.345")
            }
    }
    cell_leakage_power : 128.900;
}
}
