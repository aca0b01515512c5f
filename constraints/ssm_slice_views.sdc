# The slice's timing views are written from the mission-mode constraints without input drivers.
set timing_views 1
source [file join [file dirname [info script]] ssm_slice_func.sdc]
