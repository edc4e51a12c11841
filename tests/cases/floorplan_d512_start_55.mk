# bvhb_512 settings planned at 55% starting utilization, which the plan's 53% refuses
export UTILIZATION_TARGET = 55
