# groups add up
s/^\(u_coef_bank\.tap_clock\[4\]\.u_product_gate\.u_cell\(	[^	]*\)\{4\}	\)[^	]*$/\10.0001/
