violation type: Rect Only
	srcs: net:pll_core_clock
	bbox = (65.3280, 53.2000) - (65.3520, 53.2270) on Layer M5
violation type: Rect Only
	srcs: net:pll_core_clock
	bbox = (65.3280, 53.2000) - (65.3640, 53.2240) on Layer M5
violation type: Rect Only
	srcs: net:pll_core_clock
	bbox = (65.3160, 53.2000) - (65.3520, 53.2240) on Layer M5
