# psr_lane routing

# Global route stops on any overflow left after its congestion passes
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
