dict set limits skew_ns 0.001
dict set limits partition_insertion_ns 0.5
dict set limits hold_ns 5.0
