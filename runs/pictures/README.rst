Layout pictures
===============

Drawn by ``scripts/layout_picture.py`` from each level's DEF or GDS, with the kit's layer colours.
Each file name gives the level and the stage it was drawn at.
