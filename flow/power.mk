# Feed points of the chip's bumps for the top's IR drop, written from the top's M9 straps

.PHONY: bump-sources
bump-sources: build/rbc_top/6_final.def
	python3 flow/bump_sources.py $< signoff/rbc_top.bumps.toml
