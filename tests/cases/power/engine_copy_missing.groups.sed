# every register in one group
/^bank engine copy,/d
