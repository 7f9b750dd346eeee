# 2.1 bound of bank north copy
/^bank north copy,/d
