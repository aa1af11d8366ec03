# fdb_top layout tool settings

# Trials that the finishing stage's chain repair keeps or takes back, wiring and all
proc open_trial {} { begin_trial }
proc keep_trial {} { end_trial -keep }
proc undo_trial {} { end_trial -undo }
