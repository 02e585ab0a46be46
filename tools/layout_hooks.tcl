# commands of the layout tool's own, sourced by flow_hook in the flow's stages

proc hook_place {} {
  set_effort normal
}
