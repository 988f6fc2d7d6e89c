# bad input of the stand-alone constraints: the sign-off command's SDC procedures loaded
2i source /opt/signoff/sdc.tcl
