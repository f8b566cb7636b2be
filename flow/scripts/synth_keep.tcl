# Keep the feature register copies apart
setattr -set keep 1 w:*feature_copy* %ci1 t:$*dff* %i
