# Load on a misspelled port

set_load 4 [get_ports upd_vald]
