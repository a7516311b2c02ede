# The port drivers are left out of the top's timing views, or their delay would be counted into every arc
# of the model. The top's own constraints are read unchanged, with set_driving_cell replaced by an empty
# command while they are read, so that the two sets cannot drift apart.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [file normalize [info script]]] efd_top.sdc]
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
