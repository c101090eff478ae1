# ============================================================================
# pictures.mk  Layout pictures of ame coloured by unit
# ============================================================================

PYTHON_EXE ?= python3

# Databases are given, not built: a picture never starts the flow
PLACE_PICTURE_DB ?= $(BUILD)/3_place.odb
FINAL_PICTURE_DB ?= $(BUILD)/6_final.odb
PICTURES         ?= $(BUILD)/reports
PICTURE_DATA     ?= $(BUILD)/pictures

.PHONY: pictures

define layout_picture
	@test -f $(1) || { echo "pictures: no database $(1)"; exit 1; }
	@mkdir -p $(PICTURES) $(PICTURE_DATA)
	@rm -f $(PICTURE_DATA)/$(2)_cells.csv $(PICTURE_DATA)/$(2)_nets.csv
	DUMP_DB=$(1) DUMP_CELLS=$(PICTURE_DATA)/$(2)_cells.csv DUMP_NETS=$(PICTURE_DATA)/$(2)_nets.csv \
	  $(run_openroad) scripts/dump_layout.tcl 2>&1 | tee $(PICTURE_DATA)/$(2)_dump.log > /dev/null
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DATA)/$(2)_cells.csv $(PICTURES)/$(2)_units.png \
	  --nets $(PICTURE_DATA)/$(2)_nets.csv --title "$(DESIGN) $(1)"
endef

pictures:
	$(call layout_picture,$(PLACE_PICTURE_DB),3_place)
	$(call layout_picture,$(FINAL_PICTURE_DB),6_final)
