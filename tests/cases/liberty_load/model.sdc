# Written for the project's test of liberty_finish.py: the load outside the block
set_load -pin_load 10.000000 [get_ports {q}]
