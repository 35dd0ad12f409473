# The repairs of laypnr also buffer nets into and over the tiles against switching neighbours,
# which no limit of the project asks for. At global routing that took over 10,000 buffers and
# overflowed the routes, so those cures are off from the clock tree on; the setting stays in the
# database for the later steps.
set_signoff_parts -noise_cures 0
source [file dirname [info script]]/top_repair.tcl

source [file dirname [info script]]/../flow/top_pre_cts.tcl
