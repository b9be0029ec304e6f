# Core sized for a denser partition
export PARTITION_UTILIZATION = 0.60
