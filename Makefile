# every result is rebuilt from committed files; stages are redone when their inputs' content changes
SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
JOBS ?= 8

# layout stages of each level
slice-%:
	$(MAKE) -f flow/slice.mk $@

top-%:
	$(MAKE) -f flow/top/top.mk $@

# continuous integration
ci:
	bash scripts/ci.sh

# testbench on both levels
bench:
	signoff run signoff/iommu_slice.toml --only lock,design,bench --out build/signoff/iommu_slice.bench
	signoff run signoff/iommu_top.toml --only lock,design,bench --out build/signoff/iommu_top.bench

# protocol models, outside continuous integration
model:
	bash model/run.sh

# design files from the RTL folders
designs:
	python3 scripts/design_json.py

# floorplan and scan rules
check-floorplan: slice-place
	python3 scripts/check_floorplan.py scripts/floorplan/iommu_slice.toml
	python3 scripts/check_floorplan.py scripts/floorplan/iommu_top.toml

test-check-floorplan:
	bash scripts/test_check_floorplan.sh

# scan shift through every chain, and the four-state start
scan-shift xcheck:
	$(MAKE) -f flow/dft.mk $@

# flat timing across both levels, clock skew and insertion, the sum of the IR drops
flat-timing clock-report ir-sum:
	$(MAKE) -f flow/flat.mk $@

# the pictures of the README and the plan, from the routed top and the routed slice
readme-picture: top-routed-picture slice-routed-picture
	convert build/top/iommu_top_routed.png -resize 1400x doc/images/iommu_top.png
	convert build/slice/iommu_slice_routed.png -resize 700x -colors 128 doc/images/iommu_slice.png

# the picture of the 1,100 MHz grade's routed top, for the README
readme-picture-1100:
	$(MAKE) -f flow/grade_1100.mk grade-top-routed-picture
	convert build/grade_1100/top/iommu_top_routed.png -resize 1400x doc/images/iommu_top_1100.png

# the picture of the 1,000 MHz A1 top's routed layout, for the README
readme-picture-a1:
	$(MAKE) -f flow/a1_layout.mk A1_GRADE=1000 a1-top-routed-picture
	convert build/a1/top/iommu_top_routed.png -resize 1400x doc/images/iommu_top_a1.png

# every level to GDS, then sign-off and the project's own checks
signoff:
	bash scripts/signoff_all.sh

# the 1,100 MHz grade of both levels, its sign-off and the project's own checks on the pair
signoff-1100:
	bash scripts/signoff_1100.sh

# stepping A1 of both grades laid out from its rtl, the sign-off of its four levels and the project's own checks on each pair
signoff-a1:
	bash scripts/signoff_a1_layout.sh

# the grade's layouts and checks, stage by stage
grade-%:
	$(MAKE) -f flow/grade_1100.mk $@

.PHONY: ci bench model designs check-floorplan test-check-floorplan scan-shift xcheck flat-timing clock-report ir-sum readme-picture readme-picture-1100 readme-picture-a1 signoff signoff-1100 signoff-a1

# the change of the slice and the top closed again with it
include flow/eco_top.mk

eco: eco-top

# the hand-off views of both levels
include flow/handoff.mk
