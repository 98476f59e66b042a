# Engineering changes on a routed level
# flow/eco/eco.tcl holds the procs that a change's edits use on a routed
# database. A metal-only change on release 2.0 maps its gates onto the
# level's spare cells and adds its stage here (the plan's Spare cells
# section).

.PHONY: spare_pictures

# the layout of each level with its spare cells framed in red
spare_pictures: $(PART)/6_final_spares.png $(TOP)/6_final_spares.png

%/6_final_spares.png: %/6_final.gds %/6_final.def flow/eco/picture.py flow/eco/new_cells.py
	klayout -zz -r flow/eco/picture.py -rd gds=$*/6_final.gds -rd def_file=$*/6_final.def -rd prefix=spare_ \
	  -rd out=$@ -rd width=700 > $*/logs/picture_spares.log 2>&1
