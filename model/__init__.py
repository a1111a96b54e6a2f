"""Reference and bit-exact models of the tracking engine."""
