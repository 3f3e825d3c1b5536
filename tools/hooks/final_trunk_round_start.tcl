# Each round of the ECO's trunk repair is a trial, so that a round that
# leaves more faulty pieces than the best one before it can be taken back
# with its wires.
begin_trial
