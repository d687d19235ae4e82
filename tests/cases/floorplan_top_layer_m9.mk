# Flow settings with signal routing allowed up to M9, which the floorplan check rejects
export MAX_ROUTING_LAYER = M9
export MIN_ROUTING_LAYER = M2
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MECC_CORE_UTILIZATION = 54
export MECC_CORE_ASPECT = 1.5
