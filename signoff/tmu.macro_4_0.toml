# Release 4.0's SRAM, 34 bits wide for the two parity bits of each texel word

[[macro]]
name = "fakeram7_256x34"
