measure,cycles,fraction
cycles,3653,1
sweep busy,3208,0.878182
capture busy,129,0.0353134
sweep and capture busy,0,0
neither busy,316,0.0865042
core reset,10,0.00273748
configuration reset,18,0.00492746
core reset unknown,6,0.00164249
update enable,3192,0.873802
coefficient writes,12,0.00328497
configuration clock edges,1826,0.499863
