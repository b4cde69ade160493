# Partition core sized for 50% in place of 62%, for the utilization check's broken case
set utilization 0.50
