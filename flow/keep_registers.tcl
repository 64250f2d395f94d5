# Register keep for synthesis

# Mark every flip-flop keep, so that opt_merge leaves equal registers apart.
# Merged registers lose their names, and the sign-off comparison with the RTL
# cannot pair them.
set flop_cells [tee -q -s result.string select -list {t:$*dff*}]
setattr -set keep 1 {t:$*dff*}
puts "keep set on [llength $flop_cells] flip-flop cells"
