# ------------------------------------------------------------------
# hfe_power.toml   supply bump feed points (generated)
# ------------------------------------------------------------------
# Written by scripts/bump_sources.py; edit that script, not this file.

[power]
sources.VDD = [["M9", 9.360, 13.600], ["M9", 9.360, 17.600], ["M9", 9.360, 21.600], ["M9", 9.360, 25.600], ["M9", 9.360, 29.600], ["M9", 9.360, 56.800], ["M9", 9.360, 60.800], ["M9", 9.360, 64.800], ["M9", 9.360, 68.800], ["M9", 9.360, 72.800], ["M9", 9.360, 100.000], ["M9", 9.360, 104.000], ["M9", 9.360, 108.000], ["M9", 9.360, 112.000], ["M9", 9.360, 116.000], ["M9", 9.360, 143.200], ["M9", 9.360, 147.200], ["M9", 9.360, 151.200], ["M9", 9.360, 155.200], ["M9", 9.360, 159.200], ["M9", 9.360, 186.400], ["M9", 9.360, 190.400], ["M9", 9.360, 194.400], ["M9", 9.360, 198.400], ["M9", 9.360, 202.400], ["M9", 52.560, 13.600], ["M9", 52.560, 17.600], ["M9", 52.560, 21.600], ["M9", 52.560, 25.600], ["M9", 52.560, 29.600], ["M9", 52.560, 56.800], ["M9", 52.560, 60.800], ["M9", 52.560, 64.800], ["M9", 52.560, 68.800], ["M9", 52.560, 72.800], ["M9", 52.560, 100.000], ["M9", 52.560, 104.000], ["M9", 52.560, 108.000], ["M9", 52.560, 112.000], ["M9", 52.560, 116.000], ["M9", 52.560, 143.200], ["M9", 52.560, 147.200], ["M9", 52.560, 151.200], ["M9", 52.560, 155.200], ["M9", 52.560, 159.200], ["M9", 52.560, 186.400], ["M9", 52.560, 190.400], ["M9", 52.560, 194.400], ["M9", 52.560, 198.400], ["M9", 52.560, 202.400], ["M9", 95.760, 13.600], ["M9", 95.760, 17.600], ["M9", 95.760, 21.600], ["M9", 95.760, 25.600], ["M9", 95.760, 29.600], ["M9", 95.760, 56.800], ["M9", 95.760, 60.800], ["M9", 95.760, 64.800], ["M9", 95.760, 68.800], ["M9", 95.760, 72.800], ["M9", 95.760, 100.000], ["M9", 95.760, 104.000], ["M9", 95.760, 108.000], ["M9", 95.760, 112.000], ["M9", 95.760, 116.000], ["M9", 95.760, 143.200], ["M9", 95.760, 147.200], ["M9", 95.760, 151.200], ["M9", 95.760, 155.200], ["M9", 95.760, 159.200], ["M9", 95.760, 186.400], ["M9", 95.760, 190.400], ["M9", 95.760, 194.400], ["M9", 95.760, 198.400], ["M9", 95.760, 202.400], ["M9", 138.960, 13.600], ["M9", 138.960, 17.600], ["M9", 138.960, 21.600], ["M9", 138.960, 25.600], ["M9", 138.960, 29.600], ["M9", 138.960, 56.800], ["M9", 138.960, 60.800], ["M9", 138.960, 64.800], ["M9", 138.960, 68.800], ["M9", 138.960, 72.800], ["M9", 138.960, 100.000], ["M9", 138.960, 104.000], ["M9", 138.960, 108.000], ["M9", 138.960, 112.000], ["M9", 138.960, 116.000], ["M9", 138.960, 143.200], ["M9", 138.960, 147.200], ["M9", 138.960, 151.200], ["M9", 138.960, 155.200], ["M9", 138.960, 159.200], ["M9", 138.960, 186.400], ["M9", 138.960, 190.400], ["M9", 138.960, 194.400], ["M9", 138.960, 198.400], ["M9", 138.960, 202.400], ["M9", 182.160, 13.600], ["M9", 182.160, 17.600], ["M9", 182.160, 21.600], ["M9", 182.160, 25.600], ["M9", 182.160, 29.600], ["M9", 182.160, 56.800], ["M9", 182.160, 60.800], ["M9", 182.160, 64.800], ["M9", 182.160, 68.800], ["M9", 182.160, 72.800], ["M9", 182.160, 100.000], ["M9", 182.160, 104.000], ["M9", 182.160, 108.000], ["M9", 182.160, 112.000], ["M9", 182.160, 116.000], ["M9", 182.160, 143.200], ["M9", 182.160, 147.200], ["M9", 182.160, 151.200], ["M9", 182.160, 155.200], ["M9", 182.160, 159.200], ["M9", 182.160, 186.400], ["M9", 182.160, 190.400], ["M9", 182.160, 194.400], ["M9", 182.160, 198.400], ["M9", 182.160, 202.400]]
sources.VSS = [["M9", 27.760, 35.200], ["M9", 27.760, 39.200], ["M9", 27.760, 43.200], ["M9", 27.760, 47.200], ["M9", 27.760, 51.200], ["M9", 27.760, 78.400], ["M9", 27.760, 82.400], ["M9", 27.760, 86.400], ["M9", 27.760, 90.400], ["M9", 27.760, 94.400], ["M9", 27.760, 121.600], ["M9", 27.760, 125.600], ["M9", 27.760, 129.600], ["M9", 27.760, 133.600], ["M9", 27.760, 137.600], ["M9", 27.760, 164.800], ["M9", 27.760, 168.800], ["M9", 27.760, 172.800], ["M9", 27.760, 176.800], ["M9", 27.760, 180.800], ["M9", 70.960, 35.200], ["M9", 70.960, 39.200], ["M9", 70.960, 43.200], ["M9", 70.960, 47.200], ["M9", 70.960, 51.200], ["M9", 70.960, 78.400], ["M9", 70.960, 82.400], ["M9", 70.960, 86.400], ["M9", 70.960, 90.400], ["M9", 70.960, 94.400], ["M9", 70.960, 121.600], ["M9", 70.960, 125.600], ["M9", 70.960, 129.600], ["M9", 70.960, 133.600], ["M9", 70.960, 137.600], ["M9", 70.960, 164.800], ["M9", 70.960, 168.800], ["M9", 70.960, 172.800], ["M9", 70.960, 176.800], ["M9", 70.960, 180.800], ["M9", 114.160, 35.200], ["M9", 114.160, 39.200], ["M9", 114.160, 43.200], ["M9", 114.160, 47.200], ["M9", 114.160, 51.200], ["M9", 114.160, 78.400], ["M9", 114.160, 82.400], ["M9", 114.160, 86.400], ["M9", 114.160, 90.400], ["M9", 114.160, 94.400], ["M9", 114.160, 121.600], ["M9", 114.160, 125.600], ["M9", 114.160, 129.600], ["M9", 114.160, 133.600], ["M9", 114.160, 137.600], ["M9", 114.160, 164.800], ["M9", 114.160, 168.800], ["M9", 114.160, 172.800], ["M9", 114.160, 176.800], ["M9", 114.160, 180.800], ["M9", 157.360, 35.200], ["M9", 157.360, 39.200], ["M9", 157.360, 43.200], ["M9", 157.360, 47.200], ["M9", 157.360, 51.200], ["M9", 157.360, 78.400], ["M9", 157.360, 82.400], ["M9", 157.360, 86.400], ["M9", 157.360, 90.400], ["M9", 157.360, 94.400], ["M9", 157.360, 121.600], ["M9", 157.360, 125.600], ["M9", 157.360, 129.600], ["M9", 157.360, 133.600], ["M9", 157.360, 137.600], ["M9", 157.360, 164.800], ["M9", 157.360, 168.800], ["M9", 157.360, 172.800], ["M9", 157.360, 176.800], ["M9", 157.360, 180.800]]
