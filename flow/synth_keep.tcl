# duplicated registers
# The RTL copies some high-fanout registers under their own names and marks
# them keep. read_slang leaves the attribute on the wire only, so we move it to
# the flip-flop that drives the wire, or opt_merge folds the copies together.
setattr -set keep 1 a:keep {%ci1:+[Q]} c:* %i

# clock gates
# Mark the kit's clock gates keep, so that no optimization merges or removes a
# clock_gate instance, and record how many the RTL holds for the floorplan check.
setattr -set keep 1 t:sg13g2_slgcp_1

design -push-copy
flatten
set clock_gates [lindex [tee -q -s result.string select -count t:sg13g2_slgcp_1] 0]
design -pop

set record [open $::env(OBJECTS_DIR)/clock_gates.txt w]
puts $record $clock_gates
close $record
