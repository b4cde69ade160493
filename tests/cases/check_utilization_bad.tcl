# Partition outline for 50% in place of the frozen 62%, for the utilization check's broken case
set outline {152.064 148.500}
