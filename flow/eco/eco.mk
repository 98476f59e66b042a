# Engineering changes on a routed level
# flow/eco/eco.tcl holds the procs that a metal-only change uses on a routed
# database to map new logic onto the spare cells (the plan's Spare cells
# section), and picture.py frames cells of one name prefix in a layout
# picture.

.PHONY: spare_pictures

# the layout of each level with its spare cells framed in red
spare_pictures: $(PART)/6_final_spares.png $(TOP)/6_final_spares.png

%/6_final_spares.png: %/6_final.gds %/6_final.def flow/eco/picture.py flow/eco/new_cells.py
	klayout -zz -r flow/eco/picture.py -rd gds=$*/6_final.gds -rd def_file=$*/6_final.def -rd prefix=spare_ \
	  -rd out=$@ -rd width=700 > $*/logs/picture_spares.log 2>&1
