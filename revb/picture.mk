# Revision B0's routed top, drawn as the README's picture is. The GDS is read
# as it stands and never built from here, so that the picture cannot start a
# layout run.
.PHONY: revb-picture

revb-picture: flow/common/gds_picture.py
	@test -e $(topb0_DIR)/final.gds || { echo "$@: FAIL missing $(topb0_DIR)/final.gds"; exit 1; }
	mkdir -p doc/images
	klayout -b -r flow/common/gds_picture.py -rd input=$(topb0_DIR)/final.gds \
	  -rd output=doc/images/loach_tmu_b0.png -rd width=1000
