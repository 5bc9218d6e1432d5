# ==============================================================================
# slice_shift.sdc -- slice partition, scan shift mode, for timing views
# ==============================================================================

# Timing views are written without the port driving cells. A driver on the
# clock port would add its delay to every arc of the view (about 25 ps).
set sdc_for_views 1
source [file join [file dirname [info script]] .. slice_shift.sdc]
