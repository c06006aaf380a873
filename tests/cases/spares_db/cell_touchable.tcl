# One spare gate without dont_touch
[$block findInst spare_g00_nand2_0] setDoNotTouch 0
