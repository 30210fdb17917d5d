# Sukhona-MTP build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

export TMPDIR := /tmp

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci ci-function ci-flow

help:
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make mutant-proofs  equivalence proofs of surviving mutants (outside CI)"
	@echo "make vectors    regenerate the reference model's test vectors and compare"
	@echo "make bench      signoff lock, design and bench checks"
	@echo "make synth      synthesis"
	@echo "make floorplan  floorplan, macros, pins and power grid"
	@echo "make place      scan insertion and global placement"
	@echo "make early      signoff --early on the placed database"
	@echo "make eco        timing ECO on the routed database (make eco-grt: its repair and global route)"
	@echo "make vt         threshold-voltage ECO after it, final report and GDS"
	@echo "make ci         what CI runs"
	@echo "make signoff    every level to GDS, then the full sign-off and the project's own checks"

# The function checks and the flow run side by side
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function: vectors
	$(MAKE) xreset
	$(MAKE) handshake-check
	$(MAKE) bench-ci

ci-flow:
	$(MAKE) place-legal
	$(MAKE) -j2 check-floorplan early FLOORPLAN_DATABASE=$(flow_results)/3_3_place_legal.odb \
	  EARLY_DATABASE=$(flow_results)/3_3_place_legal.odb
