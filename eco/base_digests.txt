ac39bc2241236e699da6cc63407eaa2d  final.def
9c42b3688ef0117fb31c3343dde3e315  final.gds
