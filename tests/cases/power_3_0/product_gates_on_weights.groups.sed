# every bank gate in one group
/^bank product registers,/s/u_product_gate/u_weight_gate/
