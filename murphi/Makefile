# Murphi models of the link rules and the track store pipeline

.PHONY: all
all:
	./run.sh
