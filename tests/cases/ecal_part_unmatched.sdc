# the partition's constraints with one exception on a port that does not exist
# says: constraints that match nothing
source constraints/ecal_part.func.sdc
set_false_path -to [get_ports eg_photon]
