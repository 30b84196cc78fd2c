# Digests of release 1.1 (commit e0b5c64), from run r12. The GDS digests
# leave out the time stamps of the stream-out (scripts/gds_digest.py).
top_final_def   b4ac94d2e0e05a38bb84e36d648c39f3ddd8bec99d4863e7024ba02e0e6fe31a
top_final_gds   cb4b10fec798d886f6b50c0168d4b7407721a9c1a361bc20d32c9c2d82c7d14d
bank_final_gds  ca52ebc8c01983e628191eced87ad289c06a46f9113b3bf13259e9210b7939f7
