# Pictures committed for readers without a build: make doc-images after a layout run

.PHONY: doc-images

doc/images/placed.png: $(LAYOUT_DIR)/place.png
	convert $< -resize 400x -colors 64 $@

doc-images: doc/images/placed.png

doc/images/routed.png: $(LAYOUT_DIR)/final.png
	convert $< -resize 400x -colors 64 $@

doc-images: doc/images/routed.png
