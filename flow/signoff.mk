# Sign-off of release 1.0's design, its ECO design and revisions B to H: each level's layout to GDS and
# views and its whole run, lane first, then the hand-off sets, the project's own checks on all nine designs
# and the memory paths of every level with the kit-ratio derate. Revision F's top is signed off as release
# 1.5's layout with the STATUS mend in metal. Revision G is made on release 1.5's layout of revision F, so it
# comes after F, and revision H's top takes revision G's lane, so it comes after G. Every build and run goes
# ahead when one before it fails, and the target fails after the last, except that a rebuilt revision F that
# differs from its release checksums stops it (DR21).

# A failed step leaves this mark. The runs stay on lines of their own, so that make -n prints them
# without running them.
SIGNOFF_FAILED := build/signoff.failed

.PHONY: signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_lane/6_final.gds build/rbc_lane/views/rbc_lane.lef || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_top/6_final.gds || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_lane.toml || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_top.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lane-eco || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory top-eco || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_lane_eco.toml || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_top_eco.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_lane_b/6_final.gds build/rbc_lane_b/views/rbc_lane.lef || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_top_b/6_final.gds || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_lane_b.toml || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_top_b.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_lane_c/6_final.gds build/rbc_lane_c/views/rbc_lane.lef || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_top_c/6_final.gds || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_lane_c.toml || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_top_c.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_lane_d/6_final.gds build/rbc_lane_d/views/rbc_lane.lef || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_top_d/6_final.gds || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_lane_d.toml || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_top_d.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_lane_e/6_final.gds build/rbc_lane_e/views/rbc_lane.lef || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_top_e/6_final.gds || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_lane_e.toml || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_top_e.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_lane_f/6_final.gds build/rbc_lane_f/views/rbc_lane.lef || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_top_f/6_final.gds || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-revf-checksums || { rm -f $(SIGNOFF_FAILED); \
	  echo "signoff: the rebuilt revision F differs from its release checksums, and nothing more runs"; exit 1; }
	$(MAKE) --no-print-directory top-f-mend || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_lane_f.toml || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_top_f.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_lane_g/6_final.gds build/rbc_lane_g/views/rbc_lane.lef || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_top_g/6_final.gds || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_lane_g.toml || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_top_g.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory build/rbc_top_h/6_final.gds || touch $(SIGNOFF_FAILED)
	$(SIGNOFF_TOOL) run signoff/rbc_top_h.toml || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory handoff || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own-checks || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory memory-derate || touch $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then rm $(SIGNOFF_FAILED); echo "signoff: a build, run or check failed"; exit 1; fi
