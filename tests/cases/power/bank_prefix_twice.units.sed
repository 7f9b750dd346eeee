# unit prefixes
$a\
product registers,u_coef_bank\\.product_registers,,a second unit over part of the bank
