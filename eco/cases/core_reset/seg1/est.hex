1
05c6e0041f8a0277e200d206ff294afd83c6fbdc95fa3415
