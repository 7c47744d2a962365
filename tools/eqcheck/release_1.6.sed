# release 1.6 adds the clock gates of the low-power level behind their define, and without it no line is excepted
