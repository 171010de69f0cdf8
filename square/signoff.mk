# Sign-off of the square derivative: the partition, then the top on the partition's views
SQUARE_SIGNOFF_FLAGS ?= -j 8 --release

.PHONY: signoff-dish-sq signoff-top-sq signoff-sq

signoff-dish-sq: dish-sq-through-gds views-dish-sq
	signoff run signoff/dbf_dish_sq.toml $(SQUARE_SIGNOFF_FLAGS)

signoff-top-sq: top-sq-through-gds
	signoff run signoff/lychee_dbf_sq.toml $(SQUARE_SIGNOFF_FLAGS)

# Both levels and the project's own checks on the derivative, each run even when an
# earlier one failed
signoff-sq:
	$(MAKE) signoff-dish-sq; dish=$$?; \
	$(MAKE) signoff-top-sq; top=$$?; \
	$(MAKE) -k own-checks-sq; own=$$?; \
	echo "derivative: partition $$dish, top $$top, own checks $$own (0 passes)"; \
	[ $$dish -eq 0 ] && [ $$top -eq 0 ] && [ $$own -eq 0 ]

# Constraints before routing, on the synthesized top
.PHONY: early-top-sq

early-top-sq: build/lychee_dbf_sq/synth/synth.v
	signoff run signoff/lychee_dbf_sq.toml --early build/lychee_dbf_sq/synth/synth.v --out build/signoff/early-lychee_dbf_sq

# The derivative's layout picture, from the top's merged GDS
.PHONY: readme-picture-sq

readme-picture-sq: build/lychee_dbf_sq/results/6_final.gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$< -rd png=doc/images/lychee_dbf_sq.png -rd width=800
