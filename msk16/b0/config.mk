# B0 takes the derivative's settings, so that its floorplan is found by revision 1's queries
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
