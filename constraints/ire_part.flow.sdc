# layout only: the functional period with the test controls free, so that the
# scan paths get hold repair alongside the functional ones
set period 941
source [file join [file dirname [info script]] ire_part.common.sdc]
