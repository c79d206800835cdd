set die [[ord::get_db_block] getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]

# Sample stream
# West edge, below the delay line, next to the front end.
set sample_pins [get_ports {smp_valid smp_data[*]}]
set_io_pin_constraint -pin_names $sample_pins -region left:[expr {$die_bottom + 150}]-[expr {$die_bottom + 800}]

# Clocks, resets, APB, interrupt and test
# South edge, west of the dump SRAMs.
set south_pins [get_ports -filter {name !~ smp_*} *]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$die_left + 15}]-[expr {$die_left + 280}]
