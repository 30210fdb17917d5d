# Sign-off runs

SIGNOFF_CONFIG := signoff/mtp.toml
EARLY_DATABASE ?= build/flow/results/asap7/mtp/base/3_place.odb

# Unset the flow's MTP_TEST_PINS_FREE, so that sign-off holds the test pins
SIGNOFF_RUN := env -u MTP_TEST_PINS_FREE signoff run $(SIGNOFF_CONFIG)

.PHONY: bench bench-ci early signoff-full

# Check the lock, design.json and the bench on the RTL
bench:
	$(SIGNOFF_RUN) --only lock,design,bench

# What CI runs on the RTL: the bench and its mutants
bench-ci:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants -j 8

# Check the constraints and taps on the placed database
early:
	@test -f $(EARLY_DATABASE) || { echo "early: $(EARLY_DATABASE) is missing; run make place first"; exit 1; }
	$(SIGNOFF_RUN) --early $(EARLY_DATABASE) -j 4

# Run every check, with the feed points made again from this build's floorplan
signoff-full: $(flow_stamps)/finish.done $(resynth_stamps)/synth.done power-sources
	$(SIGNOFF_RUN) -j 8
