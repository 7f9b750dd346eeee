# FAIL island clocks
s/( spare_i05_flop_1 CLK )//
s/( spare_i05_flop_0 CLK )/& ( spare_i05_flop_1 CLK )/
