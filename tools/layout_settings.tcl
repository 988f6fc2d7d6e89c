# settings of the layout tool for the core level's repair steps, kept in the database

# Repairs buffer no net against crosstalk, which no limit asks for. Left on, they
# buffer the wires over the partitions and into their inputs by the thousand.
set_signoff_parts -noise_cures 0
