# ------------------------------------------------------------------------------
# refused_resize.changes : a resize that the change stage must refuse
# ------------------------------------------------------------------------------

net        refused_out
connect    spare_g14_buf/X            refused_out
resize     spare_g14_buf              sg13g2_buf_8
