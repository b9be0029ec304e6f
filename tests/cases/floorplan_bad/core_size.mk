# Square core of the same area
export PARTITION_CORE_SIZE = 1157.28 1157.52
