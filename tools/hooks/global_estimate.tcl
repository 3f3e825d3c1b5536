# The global placement is still unbuffered, so its own slack says little.
# A quick sizing pass, taken back afterwards, tells how far repair can take it.
begin_trial
size_placement
set estimate [sta::worst_slack -max]
end_trial -undo
set stream [open [report_file 2_gplace.rpt] a]
puts $stream [format "worst slack after a trial sizing pass %.3f ns" $estimate]
close $stream
puts [format "report: 2_gplace worst slack after a trial sizing pass %.3f ns" $estimate]
