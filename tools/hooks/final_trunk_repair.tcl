# The trunk repair's route takes the faulty trunk nets first, so that they
# keep to their layers and shun the neighbours routed after them.
lappend repair_options -first_nets $repair_first
