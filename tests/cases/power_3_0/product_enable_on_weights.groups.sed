# duty of bank product registers
/^bank product registers,/s/rst | tap_change_1\[k\]/rst | weight_change[k]/
