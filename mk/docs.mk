# Pictures committed for readers without a build: make doc-images after a layout run

.PHONY: doc-images

doc/images/placed.png: $(BUILD)/layout/place.png
	convert $< -resize 400x -colors 64 $@

doc-images: doc/images/placed.png

doc/images/routed.png: $(BUILD)/layout/final.png
	convert $< -resize 400x -colors 64 $@

doc-images: doc/images/routed.png
