"""Bit-exact reference model of rebab_foe."""
