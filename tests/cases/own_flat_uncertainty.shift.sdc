# shift as it stands; the functional file carries the fault
source constraints/calo_core.shift.sdc
