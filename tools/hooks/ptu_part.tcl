# Hold repair also pads ends that already meet its margin, unless told to
# repair misses alone. At the partition's first global route that padding took
# 944 buffers for 103 ends that missed the margin by 214 ps in all.
set HOLD_REPAIR_OPTIONS {-hold_missed_only}
