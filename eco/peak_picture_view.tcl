# new cells highlighted on the routed layout

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
# placement only, so that the highlighted cells stand out
gui::set_display_controls "Shape Types/Routing/*" visible false

# copied gates, ties and leaf buffers in yellow, new registers in red
select -type Inst -name "peak_eco_*" -highlight 4
foreach pattern {u_output.sample_i_magnitude* u_output.sample_q_magnitude* u_output.sample_end*
                 u_output.sample_zero* u_output.peak_running* u_output.period_peak* u_output.iq_last*
                 u_output.skid_last* u_output.empty_pending* u_config.status_peak*} {
  select -type Inst -name $pattern -highlight 0
}

save_image -resolution 1.0 $::env(REPORTS_DIR)/peak_die.png
# the output stage at the east end, and the crossing and bus registers at the west end
save_image -area {1700 380 2166 870} -resolution 0.35 $::env(REPORTS_DIR)/peak_output_stage.png
save_image -area {80 430 480 870} -resolution 0.35 $::env(REPORTS_DIR)/peak_registers.png
