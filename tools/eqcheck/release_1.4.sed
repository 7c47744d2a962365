# release 1.4 adds the lane-count define, with which eight lanes stay the default, so no line is excepted
