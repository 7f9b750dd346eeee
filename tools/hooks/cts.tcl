# laypnr's tree builder spends skew on data paths unless a bound is given. 30 ps keeps every port
# register well inside the 47 ps that the port budgets allow around the mean arrival, and a sink slew
# of at most 60 ps at the slow corner keeps the typical corner under its 60 ps limit.
set tree_limits {-max_skew 30 -max_sink_slew 60}
