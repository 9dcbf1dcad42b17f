"""Bit-exact reference model of the uplink CPRI-to-eCPRI interworking converter."""
