# A route that has not closed within the hour stops with its markers left,
# for the reports to count. A clean route took 10 minutes.
lappend detail_options -droute_time_limit 3600
