# every clock gate placed
/^bank entries in use,/s/u_entry_clock_gate/u_entry_gate/
