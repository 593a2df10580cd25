"""Bit-exact reference model of the triplet seeder."""
