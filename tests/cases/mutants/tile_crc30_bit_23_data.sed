s/^\(            assign crc_out\[position\] = ^({crc_in, data} & TAPS)\);$/\1 ^ ((position == 23) \& data[0]);/
