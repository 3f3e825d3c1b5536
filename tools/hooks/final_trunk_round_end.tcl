# The ECO sets repair_keep when the round left fewer faulty pieces than the
# best round before it.
if {$repair_keep} {
  end_trial -keep
} else {
  end_trial -undo
}
