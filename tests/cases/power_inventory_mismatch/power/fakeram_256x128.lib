library(fakeram_256x128) {
    cell(fakeram_256x128) {
        pin(clk) {
            direction : input;
            clock : true;
        }
        pin(ce_in) {
            direction : input;
        }
    }
}
