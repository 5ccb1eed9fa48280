# Appended to the functional SDC by make views-check-bad: a value taken from the
# sign-off helper's mean_clock_arrival, a call that scripts/views_sdc.tcl does
# not resolve, so that the hand-off SDC would not read without the helper. The
# generator must refuse it.
set enc_ready_reference [mean_clock_arrival core_clk slow_1p08V_125C]
