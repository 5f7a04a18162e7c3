# Layout merge and pictures, included by the Makefile after tools.mk

# run_gds FOLDER LOG: KLayout merges FOLDER/$(DESIGN).def with the cells' GDS
# into FOLDER/$(DESIGN).gds. Its technology file names the LEFs relative to
# the DEF's folder, or the vias are lost. The SRAM views have no GDS.
GDS_TOOL := klayout
CELL_GDS = $(foreach t,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)
run_gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(1) > $(2) 2>&1 && \
  GDS_ALLOW_EMPTY='fake.*' $(GDS_TOOL) -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/$(DESIGN).def \
    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(1)/$(DESIGN).gds \
    -rd tech_file=$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py >> $(2) 2>&1

# scale_picture FULL IMAGE LOG: a picture drawn at full size, scaled to 1200
# pixels wide, in 64 colours
IMAGE_TOOL := convert
scale_picture = $(IMAGE_TOOL) $(1) -resize 1200x -colors 64 $(2) >> $(3) 2>&1

# run_extract SCRIPT LOG: parasitics of the final DEF as SPEF for the timing
# checks. OpenROAD extracts them as sign-off does; the router's own
# extraction, with the same rules and via resistances, read 271 pF against
# 253 pF on run 6 and setup 9 ps short (tools/README.rst).
EXTRACT_TOOL := openroad
run_extract = $(PIN) $(EXTRACT_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1

# mark_picture FULL MARKS IMAGE LOG: a box round each changed cell of an ECO
# picture, then scaled as the other pictures are
mark_picture = $(IMAGE_TOOL) $(1) -fill none -stroke red -strokewidth 8 \
    -draw "$$(sed 's/^/rectangle /' $(2) | tr '\n' ' ')" $(1).marked.png >> $(4) 2>&1 && \
  $(call scale_picture,$(1).marked.png,$(3),$(4))
