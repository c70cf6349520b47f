join scan_enable_15 Metal1 1418.800 901.130 1418.960 901.685 _07876_/A _07876_/B
