# ROUTED DATABASES OF THE PATCHED COPY
# In the copy the partition's routed database is the ECO's and the top's are release 1.0's, so make
# there must take them as they are and never rebuild them from the patched RTL. The top's last stamp
# comes from release 1.0 too, so that nothing that reads the top's database is remade for it.
build/hlb_chan/6_final.odb build/hlb_top/6_final.odb build/hlb_top/7_eco.odb build/hlb_top/7_eco.inputs:
	@test -s $@ || { echo "$@ is missing: the ECO rules of the main tree write it"; exit 1; }
