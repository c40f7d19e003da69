# Power is averaged over the 50 sustained epochs of the workload run, from its
# first periodic strobe to the strobe after the last epoch, so that the pattern,
# profile and enable writes before them are left out.
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
