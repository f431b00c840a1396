# The grade is B0 at another clk_core period, which only its constraints carry. It takes B0's
# settings whole: revision 1's floorplan by the same queries, B0's pin table, power grid and
# spares.
include $(dir $(lastword $(MAKEFILE_LIST)))../b0/config.mk
