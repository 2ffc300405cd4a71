# The grade's first placed run: release 1.3's settings at 8.00 ns with
# release 1.2's outline and pins, from which the failing paths are read.
set fixed_die_width 2099.04
set fixed_pin_table flow/g125/sequim_gc.pins.csv
