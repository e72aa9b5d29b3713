/* Bad input of flow/common/timing_liberty.sh, written for the project:
   a clock gate whose clock arc has another condition than the platform's,
   so no condition is dropped and the script must fail. */
library (timing_liberty_bad) {
  cell (ICGx1_ASAP7_75t_L) {
    pin (GCLK) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA)";
      }
    }
  }
}
