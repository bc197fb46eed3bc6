PICTURE_DATABASE ?= $(FLOW_BUILD)/final.odb
PICTURE ?= build/pictures/units.png
PICTURE_WIDTH ?= 1800
PICTURE_MAP = $(basename $(PICTURE)).tsv

.PHONY: unit-picture

# UNIT PICTURE
unit-picture:
	@mkdir -p $(dir $(PICTURE))
	FLOW_DATABASE=$(PICTURE_DATABASE) UNIT_MAP=$(PICTURE_MAP) openroad -no_init -exit -threads 2 \
	  -log $(basename $(PICTURE))_map.log scripts/unit_map.tcl
	$(PYTHON_EXE) scripts/unit_picture.py $(PICTURE_MAP) $(PICTURE) $(PICTURE_WIDTH)
