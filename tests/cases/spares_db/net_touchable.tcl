# One tie net without dont_touch
[$block findNet spare_g00_lo0] setDoNotTouch 0
