# Hand-off SDC of the functional mode with the port drivers left in, the
# mistake that make views-check-bad must catch: write_timing_model counts the
# clock port's sg13g2_buf_4 into every arc of a model written from it.
source build/handoff/pechora_ofdm.func.sdc
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
